geneseo-trk memory self-test
============================

Every memory macro of geneseo-trk has a self-test engine (``mbist_engine``) on
its BIST port, and one controller (``mbist_ctrl``) stops the core and runs the
nine engines together from a single start. Each engine runs March C- with solid
backgrounds on its own macro and keeps a sticky fail flag. The host starts the
test and reads its result through the TAP's MBIST instruction, and the result is
one 16-bit status word. The test needs ``core_clk`` and ``tck`` only. From the
moment the core has halted to ``done`` it takes 2,569 core cycles, and the whole
sequence below, from ``rst_n`` to the result, takes 569 TCK cycles. Sizes are
given for ``LANES = 2``.

Memories under test
-------------------

The status bit of a macro is its bit in the MBIST data register. The instance
names are those of the final netlist.

=== ============= =================================== =================================== =====
Bit Macro         Instance                            Cell                                Words
=== ============= =================================== =================================== =====
3   bank 0        ``u_core.g_bank[0].u_sram.u_macro`` ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 256
4   bank 1        ``u_core.g_bank[1].u_sram.u_macro`` ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 256
5   bank 2        ``u_core.g_bank[2].u_sram.u_macro`` ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 256
6   bank 3        ``u_core.g_bank[3].u_sram.u_macro`` ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 256
7   accumulator 0 ``u_core.g_acc[0].u_sram.u_macro``  ``RM_IHPSG13_2P_256x32_c2_bm_bist`` 256
8   accumulator 1 ``u_core.g_acc[1].u_sram.u_macro``  ``RM_IHPSG13_2P_256x32_c2_bm_bist`` 256
9   loop state    ``u_core.u_sram_loop.u_macro``      ``RM_IHPSG13_1P_256x32_c2_bm_bist`` 256
10  lane state 0  ``u_core.g_lane[0].u_sram.u_macro`` ``RM_IHPSG13_1P_64x64_c2_bm_bist``  64
11  lane state 1  ``u_core.g_lane[1].u_sram.u_macro`` ``RM_IHPSG13_1P_64x64_c2_bm_bist``  64
=== ============= =================================== =================================== =====

Bit 12 belongs to lane state 2, which exists only with ``LANES = 3``, and reads
zero here. On a single-port macro the engine reads and writes through port A.
On an accumulator it reads through port A and writes through port B, as the
core does.

Test access port
----------------

The instruction register is four bits long and captures ``0001`` in
Capture-IR. Every code not listed selects BYPASS. Data registers shift from
``tdi`` towards ``tdo``, least significant bit first.

=========== ==== ======= ===================================================
Instruction Code DR bits Use
=========== ==== ======= ===================================================
IDCODE      0001 32      device identification, selected after reset
RING        0010 48      register ring, not used by the self-test
MBIST       0011 16      self-test start and status
BYPASS      1111 1       bypass
=========== ==== ======= ===================================================

The IDCODE is ``0x10E50001``:

===== ============ ==========
Bits  Field        Value
===== ============ ==========
31:28 version      ``0x1``
27:12 part number  ``0x0E50``
11:1  manufacturer ``0x000``
0     fixed        ``1``
===== ============ ==========

Revision 2 has version ``0x2`` and the IDCODE ``0x20E50001``, and its copy of
this manual, which the build patches from this one, gives those values to the
self-test.

MBIST data register
~~~~~~~~~~~~~~~~~~~

The register holds the status word of the last capture. Capture-DR loads the
status, and Update-DR with bit 0 set sends the start.

====== =================== ===================================================
Bits   Shifted in          Captured
====== =================== ===================================================
0      1 starts MBIST      ``running``: the test has started and not ended
1      ignored             ``done``: the test has ended
2      ignored             ``fail``: some macro failed
12:3   ignored             failing macros, one bit each (see above)
13     ignored             ``halted``: the core has stopped tracking
15:14  ignored             zero
====== =================== ===================================================

A macro's bit is set two cycles after the first read that returns a wrong word
and stays set until ``rst_n``. ``fail`` is the OR of the macro bits. Status
changes reach the TCK side one word at a time, each after the previous one has
been acknowledged, so a capture always shows a word that the controller held.

March C-
--------

Every engine runs the six elements below over all words of its macro. A
written word has every bit equal to the data bit (solid background), so the
backgrounds are all zeros and all ones. A read fails when any bit of the word
differs from the expected data bit. The compare takes place two cycles after the
read is presented, when the wrapper's output register holds the word.

======= ============ ========== =======================
Element Order        Operations Accesses a word
======= ============ ========== =======================
M0      ascending    w0         1
M1      ascending    r0, w1     2
M2      ascending    r1, w0     2
M3      descending   r0, w1     2
M4      descending   r1, w0     2
M5      ascending    r0         1
======= ============ ========== =======================

The read and the write of one word take two successive cycles, and the engine
makes one access a cycle with no gap between elements. A macro of N words
therefore takes 10 N cycles, 2,560 for the 256-word macros and 640 for the lane
states, with 5 N reads and 5 N writes, 2 N of them of ones and 3 N of zeros.
The lane-state engines finish first and wait.

Entry and exit
--------------

The start reaches the core through a toggle and a two-flop synchronizer. The
controller sets ``running`` and asks the core to halt. The pass scheduler stops
at the end of the pass in hand, bank writes stop, and the squarer and loop
engine finish the work in hand and drop a pending seed. Once all are idle the
controller blocks every functional memory enable and sets ``halted``. It raises
``A_BIST_EN`` and ``B_BIST_EN`` on every macro one cycle later and starts the
engines one cycle after that, so no access falls in the cycle before or after
the change. After the last compare it lowers the enables and then sets
``done``. The core stays halted until ``rst_n``, which runs the initialization
sequence again and clears the status. A second start has no effect until then.

A start is taken only when the core has left reset and finished its
initialization. One sent earlier is dropped and leaves no trace, so the status
stays ``0x0000``. The core is ready 259 core cycles after ``rst_n`` rises (two
in the reset synchronizer, 256 of initialization, one in the ready flop), and
the TCK side sees it two TCK edges later, three when a synchronizer resolves
late. A start whose Update-DR edge is the 44th rising TCK edge after ``rst_n``
rises, or a later one, is therefore always taken.

The timeline counts the rising core edges after the TCK edge that leaves
Update-DR with the start, for a core that is idle at the start:

========= =====================================================================
Core edge Event
========= =====================================================================
1, 2      start toggle through the synchronizer
3         controller takes the start, ``running`` and the halt request set
4         core found idle, functional enables blocked, ``halted`` set
5         ``A_BIST_EN`` and ``B_BIST_EN`` high on every macro
6         engines started
8         first access (M0, word 0)
647       last access of the lane states
2,567     last access of the 256-word macros (M5, word 255)
2,569     last compare
2,570     every engine reports done
2,572     ``A_BIST_EN`` and ``B_BIST_EN`` low
2,573     ``done`` set and ``running`` cleared
2,574     status word sent to the TCK side
========= =====================================================================

Run time
~~~~~~~~

The fixed part of the test runs from ``halted`` to ``done``: three cycles to
raise the enables and start the engines, 2,560 cycles of March C-, and six to
compare the last read, collect the engines' done, lower the enables and set
``done``. A busy core first finishes the pass in hand and the squarer's and
loop engine's work, so the time to ``halted`` depends on the traffic. It is
four core cycles only when no pass runs, which holds when ``smp_clk`` is held
low or when the start arrives before the first bank is full, 25 us after
``rst_n`` rises at 81.84 MHz. The sequence below relies on that.

On the TCK side the status word passes a two-flop synchronizer and is copied to
the register's status at the third TCK edge after it was sent, or the fourth
when the first flop resolves late. Capture-DR loads the copy, so the capture
edge (the edge that leaves Capture-DR) must come after that. The start's
synchronizer can add one core cycle in the same way. With the core at 7.518 ns
and TCK at 50 ns, 2,573 core cycles are 386.9 TCK periods and 2,575 are 387.2,
so the first TCK edge after the status word is sent is edge 387 at the
earliest and 388 at the latest.

============================================ ======
Quantity                                     Value
============================================ ======
core cycles, ``rst_n`` to core ready         259
TCK edges, core ready to seen                2 to 3
first start edge always taken                44
core cycles, start to ``halted``             4
core cycles, ``halted`` to ``done``          2,569
core cycles, ``done`` to status sent         1
``A_BIST_EN`` high, core cycles              2,567
``A_BIST_EN`` rise, core edge                5
TCK edges, status sent to status copied      3 to 4
earliest capture edge that shows ``done``    390
capture edge that always shows ``done``      392
sequence, TCK cycles                         569
============================================ ======

The capture edges count TCK edges from the start's Update-DR edge. The test
takes 19.3 us on this clock, and a capture 392 TCK edges after the start is
certain to read its result.

Clocks
~~~~~~

======== =========== ==========================================
Clock    Period (ns) Use
======== =========== ==========================================
core_clk 7.518       engines, controller, core side of the TAP
tck      50          TAP
smp_clk  12.219      may run or be held low
======== =========== ==========================================

Test sequence
-------------

``test_mode`` and ``scan_en`` are held low, and ``epoch`` low. In every TCK
cycle TMS and TDI are driven from the falling edge of TCK and sampled by the TAP
on the rising edge. TDO changes on the falling edge, and the tester strobes it
just before the next falling edge. Every scan starts and ends in Run-Test/Idle:

============ ============================================== ============
Scan         TMS, one per TCK cycle                         TCK cycles
============ ============================================== ============
IR scan      1 1 0 0, then 0 for each bit but the last, 1    10
             for the last, then 1 0
DR scan of n 1 0 0, then 0 for each bit but the last, 1 for n + 5
             the last, then 1 0
============ ============================================== ============

The states passed are Select-DR-Scan, Select-IR-Scan, Capture-IR, Shift-IR,
Exit1-IR, Update-IR and Run-Test/Idle for an IR scan, and Select-DR-Scan,
Capture-DR, Shift-DR, Exit1-DR, Update-DR and Run-Test/Idle for a DR scan. TDI
carries the value shifted in and TDO the captured value, least significant bit
first, one bit in each Shift cycle. The start is sent when the TAP leaves
Update-DR in step 8.

The sequence from reset to the result is:

==== ========================== === =========== =========== ============================
Step Operation                  TCK Shifted in  Captured    Meaning
==== ========================== === =========== =========== ============================
1    reset                      6                           ``rst_n`` low, TMS high
2    Test-Logic-Reset           5                           TMS high
3    Run-Test/Idle              1
4    DR scan IDCODE             37  0x00000000  0x10E50001  IDCODE selected by reset
5    IR scan IDCODE             10  0001        0001
6    DR scan IDCODE             37  0x00000000  0x10E50001  IDCODE loaded
7    IR scan MBIST              10  0011        0001
8    DR scan MBIST              21  0x0001      0x0000      start; idle before it
9    Run-Test/Idle              380
10   DR scan MBIST              21  0x0000      0x2001      ``running``, ``halted``
11   Run-Test/Idle              20
12   DR scan MBIST              21  0x0000      0x2002      ``done``, ``halted``
==== ========================== === =========== =========== ============================

``rst_n`` rises at the falling edge of TCK that ends step 1, and the start's
Update-DR edge is the 121st rising edge after it, later than the 44th that the
core needs. Step 10 captures at edge 383 after the start, seven TCK cycles before the
earliest ``done``, and reads the test running. Step 12 captures at edge 424,
32 after the edge that always shows ``done``. The margins allow for a tester's
clocks. Once ``done`` is seen, further captures return the same word until
``rst_n``.

Failures at TDO
~~~~~~~~~~~~~~~

A passing part gives ``0x2002`` in step 12, shifted out as
``0100000000000100`` (bit 0 first). Other results:

============ ================================================================
Step 12      Cause
============ ================================================================
``0x2026``   bank 2 failed: ``fail`` and bit 5 set with ``done`` and ``halted``
``0x2006``   one or more macros failed, with the failing macros' bits added
             to the word (bank 2 above)
``0x2001``   the test has not ended: an engine or the controller is stuck
``0x0001``   the core has not halted: a busy core or a stuck drain
``0x0000``   no start reached the core: the core was not ready, or the
             instruction register did not hold MBIST
============ ================================================================

Because the IR capture value is fixed, a wrong instruction code is not seen in
step 7. An unlisted code selects BYPASS, whose one bit passes TDI on a cycle
late, so step 8 reads ``0x0002``, steps 10 and 12 read zero and the test never
starts. In step 10 a macro that has already failed may show its bit with
``running`` still set.

Netlist simulation
------------------

``scripts/gate_mbist.py`` reads the tables of this manual (instructions, IDCODE,
status fields, memories, March C-, run time, clocks and the sequence) and
fails if they disagree with each other: a scan's TCK count against its width, a
code against its instruction, a DR width against the instruction in the
register, a status word against its named fields, or a capture against the run
time. It then drives the sequence TCK cycle by TCK cycle into the final netlist
in Icarus, with ``smp_clk`` running on random samples, and compares every
captured word with the table. Probes on the macros' BIST pins count, for every
macro, the cycles with ``A_BIST_EN`` (and ``B_BIST_EN``) high, the core edge
after the start at which they rose, and the reads, writes, writes of ones and
writes of zeros, which must equal the figures above.

On the final netlist of run P11, ``gate_mbist`` read every capture as the
table gives it, ``0x2001`` in step 10 and ``0x2002`` in step 12, so all nine
macros passed. Every macro's enables were high for 2,567 core cycles from core
edge 5. The 256-word macros took 1,280 reads and 1,280 writes, 512 of them of
ones, and the lane states 320 reads and 320 writes, 128 of ones. The same
script with step 9 shortened, on the same netlist and with the testbench's
clock phases, read ``0x2001`` at capture edge 389 and ``0x2002`` at 390, 391
and 392, so ``done`` arrived at the earliest edge that the run time allows.

``tests/gate`` holds the script's failing cases. Two run in CI on copies of this
manual: a code in the sequence that differs from the instruction table, and a
final capture moved ahead of the edge that always shows ``done``. Three run on
a copy of the netlist or with an edited manual: a bank read bit held low, which
gives ``0x2025`` in step 10 and ``0x2026`` in step 12, a wrong part number in
the IDCODE, and the unlisted code ``0100`` for MBIST, which selects BYPASS and
reads ``0x0002``, ``0x0000`` and ``0x0000``. The sequence was run only with an
idle core, at the clocks above and with zero wire delay. A start into a busy
core and the tester's own clock tolerances were not simulated.
