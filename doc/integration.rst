Integration notes
=================

geneseo-trk is delivered as a finished chip with its pad ring, so the board,
the tester and the host software are its only neighbours. Figures come from the
routed database and the sign-off of run P19 unless another run is named. Run
P19 signed the chip off with SIGNOFF PASS and left nothing open in the
sign-off. The plan's own targets that it still misses are listed at the end.
These notes describe release 1.2, the clock-gated design. Release 1.1 (run
P15) is named where its figures are compared.

Die and pads
------------

The die of run P19 is 2,662 um square (7.086 mm2) around a core of
1,935.36 um, inside the specification's outline of 7.0 to 7.25 mm2. Each side
carries a row of the kit's I/O cells, 80 um wide along the side and 180 um
deep, between 140 and 320 um inside the die edge, with corner cells in the four
corners and I/O fillers between the pads. Every pad cell has a 70 um square
bond pad (``bondpad_70x70``) level with it, centred 105 um inside the die edge.
The seal ring lies in the outer 70 um.

The pad script (``flow/pads.tcl``) cuts the row of each side into equal slots
and centres one pad in each, so that pad k (counted from 0) of the n pads on a
side has its centre at 320 + (k + 0.5)(D - 640)/n um from the die's west or
south edge, for a die side D, rounded to 1 um. Every pad of run P19 lies on
this rule, so on the 2,662 um die the pitch is 118.9 um on the west side,
202.2 um on the north, 126.4 um on the east and 288.9 um on the south. Pads run
from south to north on the west and east sides, and from west to east on the
north and south sides.

The table gives every pad of run P19, read back from its routed database
(``6_final.def``), where each signal port connects to the pad cell and the bond
pad named after it. The centre is measured along the side.

=====  ===  ===========  ===========  ======================  ===================
Side   No.  Centre (um)  Signal       Kit cell                Instance
=====  ===  ===========  ===========  ======================  ===================
west   1    379          IOVSS        sg13g2_IOPadIOVss       u_pad_iovss_w0
west   2    498          IOVDD        sg13g2_IOPadIOVdd       u_pad_iovdd_w0
west   3    617          smp_data[0]  sg13g2_IOPadIn          g_smp_data[0].u_pad
west   4    736          VDD          sg13g2_IOPadVdd         u_pad_vdd_w0
west   5    855          VSS          sg13g2_IOPadVss         u_pad_vss_w0
west   6    974          smp_data[1]  sg13g2_IOPadIn          g_smp_data[1].u_pad
west   7    1,093        smp_data[2]  sg13g2_IOPadIn          g_smp_data[2].u_pad
west   8    1,212        smp_data[3]  sg13g2_IOPadIn          g_smp_data[3].u_pad
west   9    1,331        smp_clk      sg13g2_IOPadIn          u_pad_smp_clk
west   10   1,450        smp_data[4]  sg13g2_IOPadIn          g_smp_data[4].u_pad
west   11   1,569        smp_data[5]  sg13g2_IOPadIn          g_smp_data[5].u_pad
west   12   1,688        smp_data[6]  sg13g2_IOPadIn          g_smp_data[6].u_pad
west   13   1,807        VSS          sg13g2_IOPadVss         u_pad_vss_w1
west   14   1,926        VDD          sg13g2_IOPadVdd         u_pad_vdd_w1
west   15   2,045        smp_data[7]  sg13g2_IOPadIn          g_smp_data[7].u_pad
west   16   2,164        IOVDD        sg13g2_IOPadIOVdd       u_pad_iovdd_w1
west   17   2,283        IOVSS        sg13g2_IOPadIOVss       u_pad_iovss_w1
north  1    421          epoch        sg13g2_IOPadIn          u_pad_epoch
north  2    623          rst_n        sg13g2_IOPadIn          u_pad_rst_n
north  3    826          tck          sg13g2_IOPadIn          u_pad_tck
north  4    1,028        tms          sg13g2_IOPadIn          u_pad_tms
north  5    1,230        VDD          sg13g2_IOPadVdd         u_pad_vdd_n0
north  6    1,432        VSS          sg13g2_IOPadVss         u_pad_vss_n0
north  7    1,634        tdi          sg13g2_IOPadIn          u_pad_tdi
north  8    1,837        tdo          sg13g2_IOPadTriOut16mA  u_pad_tdo
north  9    2,039        IOVDD        sg13g2_IOPadIOVdd       u_pad_iovdd_n0
north  10   2,241        IOVSS        sg13g2_IOPadIOVss       u_pad_iovss_n0
east   1    383          IOVSS        sg13g2_IOPadIOVss       u_pad_iovss_e0
east   2    510          scan_out[0]  sg13g2_IOPadOut16mA     g_scan_out[0].u_pad
east   3    636          scan_out[1]  sg13g2_IOPadOut16mA     g_scan_out[1].u_pad
east   4    762          VDD          sg13g2_IOPadVdd         u_pad_vdd_e0
east   5    889          VSS          sg13g2_IOPadVss         u_pad_vss_e0
east   6    1,015        scan_out[2]  sg13g2_IOPadOut16mA     g_scan_out[2].u_pad
east   7    1,141        scan_out[3]  sg13g2_IOPadOut16mA     g_scan_out[3].u_pad
east   8    1,268        scan_out[4]  sg13g2_IOPadOut16mA     g_scan_out[4].u_pad
east   9    1,394        scan_out[5]  sg13g2_IOPadOut16mA     g_scan_out[5].u_pad
east   10   1,521        scan_out[6]  sg13g2_IOPadOut16mA     g_scan_out[6].u_pad
east   11   1,647        scan_out[7]  sg13g2_IOPadOut16mA     g_scan_out[7].u_pad
east   12   1,773        VSS          sg13g2_IOPadVss         u_pad_vss_e1
east   13   1,900        VDD          sg13g2_IOPadVdd         u_pad_vdd_e1
east   14   2,026        IOVDD        sg13g2_IOPadIOVdd       u_pad_iovdd_e0
east   15   2,152        IOVSS        sg13g2_IOPadIOVss       u_pad_iovss_e1
east   16   2,279        IOVDD        sg13g2_IOPadIOVdd       u_pad_iovdd_e1
south  1    464          IOVDD        sg13g2_IOPadIOVdd       u_pad_iovdd_s0
south  2    753          scan_en      sg13g2_IOPadIn          u_pad_scan_en
south  3    1,042        VDD          sg13g2_IOPadVdd         u_pad_vdd_s0
south  4    1,331        core_clk     sg13g2_IOPadIn          u_pad_core_clk
south  5    1,620        VSS          sg13g2_IOPadVss         u_pad_vss_s0
south  6    1,909        test_mode    sg13g2_IOPadIn          u_pad_test_mode
south  7    2,198        IOVSS        sg13g2_IOPadIOVss       u_pad_iovss_s0
=====  ===  ===========  ===========  ======================  ===================

Supplies and power
------------------

The core runs from VDD and VSS, the pad ring from IOVDD and IOVSS. Each supply
has six pads: two on each of the west and east sides and one on each of the
north and south sides. The core supply pads of a side stand symmetrically about
its middle, and each feeds the core ring through a strap of its own. Every core
supply pad must be bonded, since the IR figures below feed the grid at all six
VDD and all six VSS pads.

============ ===================================== ======= ================================
Supply       Kit cells                             Nominal Sign-off corners
============ ===================================== ======= ================================
VDD, VSS     sg13g2_IOPadVdd, sg13g2_IOPadVss      1.2 V   1.08 V at 125 C to 1.32 V at -40 C
IOVDD, IOVSS sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss  3.3 V   3.0 V at 125 C to 3.6 V at -40 C
============ ===================================== ======= ================================

Power was taken on the bench's workload run, with all 16 channels tracked in
``func``, at the typical corner (1.20 V, 25 C). The five groups from clock
network to pad cells add up to the total, and so do internal, switching and
leakage power. Release 1.2 gates the clock of every register group of eight
bits or more that loads under one condition (Clock structure, below), which
takes 27.32 mW, a third of release 1.1's figure, off the workload.

=================================== =========== ===========
Group                               Release 1.1 Release 1.2
                                    (run P15)   (run P19)
=================================== =========== ===========
total                               81.18 mW    53.86 mW
clock network                       33.34 mW    18.09 mW
flip-flops and latches              39.71 mW    27.95 mW
combinational logic                 6.71 mW     6.41 mW
memories                            1.16 mW     1.16 mW
pad cells                           0.25 mW     0.24 mW
internal power                      61.62 mW    38.59 mW
switching power                     19.53 mW    15.25 mW
leakage                             0.02 mW     0.02 mW
current from 1.2 V (total / 1.2 V)  67.6 mA     44.9 mA
=================================== =========== ===========

The customer's power goal for release 1.2 is at most 61 mW on this workload,
and the sign-off's goal check passed on it. The activity comes from a
simulation without cell delays, so glitch power is left out. The current that
IOVDD delivers into the board loads was not estimated, and no power figure was
taken in MBIST or scan. In scan shift every clock gate is open, so the clock
network then draws at least its ungated share; that case was not measured.

Static IR drop in run P19 is at most 0.23% on the workload (0.222% on VDD and
0.212% on VSS, 2.67 mV at worst), against 1.6% at unit load. With all nine
memories in MBIST at 1.25 times their load it is 1.49% (17.90 mV) on VDD and
1.50% (18.00 mV) on VSS, against 2% (24.0 mV), by ``scripts/ir_mbist.py``. Both
analyses take the supplies as ideal at the pads and leave out the pads' own
current. IOVDD and IOVSS were not analysed.

Clocks and reset
----------------

The three clocks are mutually asynchronous in every mode but shift, where the
tester drives all three at 25 MHz in phase.

============ ====== ========================= ==========
Clock        Side   func, capture and mbist   shift
============ ====== ========================= ==========
``core_clk`` south  7.518 ns (133 MHz)        40 ns
``smp_clk``  west   12.219 ns (81.84 MHz)     40 ns
``tck``      north  50 ns (20 MHz) at most    40 ns
============ ====== ========================= ==========

``core_clk`` is free running, at 133 MHz at most. A slower core clock keeps
every figure in core cycles (*geneseo-trk interface*, Pins). ``smp_clk`` comes
from the L2 front end with the sample data, both launched on its rising edge.
Timing takes every clock at a 50% duty cycle and allows 3% of its period as
setup uncertainty (0.226 ns, 0.367 ns and 1.5 ns, and 1.2 ns in shift) and
50 ps for hold. The jitter of the clock sources must fit inside these.

``rst_n`` is active low and asynchronous. It resets all three domains at once,
and each domain leaves reset on its own clock, two edges after ``rst_n`` rises,
so a domain whose clock is stopped stays in reset. The core then runs its
initialization for 256 cycles, and the host waits for ``init_done`` in STATUS.
In test mode the reset synchronizers are bypassed and every reset follows the
pin directly, so the tester holds ``rst_n`` high while it clocks.

``epoch`` is asynchronous and marks on its rising edge. It must stay high for
at least two sample clocks and low for at least two between marks, and marks
must be at least 4,096 samples apart. A pin already high when ``rst_n`` ends
gives no mark.

Clock structure
~~~~~~~~~~~~~~~

Each clock is buffered from its pad to its sinks by a tree of the kit's
buffers, ``sg13g2_buf_8`` at the root and the branches and leaves sized to
their loads (``sg13g2_buf_2``, ``sg13g2_buf_4`` or ``sg13g2_buf_8``), with at
most eight sinks on a buffer. Release 1.2 has 113 clock gates, each an
``sg13g2_slgcp_1`` (a latch-based integrated clock gate with a test enable)
whose GATE pin takes the load condition of one register group and whose SCE
pin is driven from ``scan_en``. In shift every gate is therefore open, and in
capture each follows its functional enable. Gates inside a lane sit behind the
lane's own gate. Synchronizer stages, the handshake toggles and the TAP
controller are on the free clocks. *geneseo-trk plan*, section Clock gating,
gives the groups and the reason for each.

============ ======================================= ====== ==============
Clock        Units with gates                        Gates  Gated sinks
============ ======================================= ====== ==============
``core_clk`` loop engine                             32     1,039
             lane 0 and lane 1 (each)                15     1,804 / 1,801
             control registers                       14     432
             bank control                            9      199
             squarer                                 7      234
             MBIST engines with 8-bit addresses      7      56
             pass scheduler                          4      77
             register ring                           2      45
             sample port                             1      70
``smp_clk``  sample port                             2      84
``tck``      register ring                           5      151
============ ======================================= ====== ==============

The gated sinks of a lane include those behind its nested gates. Of the
registers, 5,757 of 7,545 on ``core_clk``, 84 of 170 on ``smp_clk`` and 151
of 212 on ``tck`` are gated. The insertion delay from each clock pin to its
registers in run P19, from ``scripts/clock_report.py`` on the final database
with the extracted wires (*Run P19: the gated design from a clean checkout*,
section Clock tree):

============ ======================= ======================= =============
Clock        slow corner             fast corner             worst slew,
             (registers, min to max) (registers, min to max) typical corner
============ ======================= ======================= =============
``core_clk`` 2.050 to 3.379 ns       0.899 to 1.461 ns       106 ps
``smp_clk``  1.688 to 2.031 ns       0.719 to 0.923 ns       92 ps
``tck``      1.464 to 1.717 ns       0.637 to 0.748 ns       79 ps
============ ======================= ======================= =============

The nine memories' clock pins on ``core_clk`` see 2.416 to 2.668 ns at the
slow corner. The spread of the ``core_clk`` registers, 1.329 ns at the slow
corner, lies mostly between the gated groups; the sign-off times every path
with its own launch and capture arrivals, and setup and hold are met with the
margins below. The plan's own skew target for ``core_clk`` is missed (Open
items).

Port timing
-----------

Every pad port is timed against its clock at the clock's own pin, so the clock
tree's latency counts inside the chip, as a board sees it. Timing takes every
input as driven by a kit ``sg13g2_buf_4``. The kit limits the transition at an
input pad to 3.5 ns.

The board loads come from the specification's limits: 10 pF on each
``scan_out`` pad and 8 pF on ``tdo``. TDO must be high-impedance outside its
shift states, and the kit's tri-state pad is characterized only up to 10 pF
together with its own bond-pad wiring, which is why its board load is the
lower one. In run P19 the ``tdo`` pad pin carries 8.25 pF with its bond pad at
the slow corner, inside that table. Both loads lie beyond the output pads' own
capacitance limit in the kit (2.1 pF for ``sg13g2_IOPadOut16mA``, 2.2 pF for
``sg13g2_IOPadTriOut16mA``) but inside their delay tables (15 pF and 10 pF).
Sign-off holds these nine pad pins to the range of their tables and does not
judge their slew.

Each budget is the delay outside the chip, against the named clock edge at its
pin. The slack is the worst of run P19 over the three corners, which is setup
at the slow corner and hold at the fast one unless noted.

.. list-table::
   :header-rows: 1

   * - Port
     - Modes
     - Reference edge
     - Delay outside, max / min
     - Slack in run P19, setup / hold
   * - ``smp_data``
     - func, capture, mbist
     - ``smp_clk`` rising
     - 5.5 / 0 ns
     - 0.511 / 0.135 ns
   * - ``tdi``, ``tms``
     - func, mbist
     - ``tck`` rising
     - 20 / 0 ns
     - 25.059 ns / not reported
   * - ``tdo``
     - func, capture, mbist
     - ``tck`` falling
     - 22 / 0 ns
     - 19.299 / 1.755 ns
   * - ``smp_data`` as scan inputs
     - shift
     - ``core_clk`` rising
     - 16 / 0 ns
     - 3.469 (fast corner) / 0.135 ns
   * - ``scan_en``
     - shift
     - ``core_clk`` rising
     - 16 / 0 ns
     - 3.104 (fast corner) / 0.610 ns
   * - ``scan_out``
     - shift
     - ``core_clk`` rising
     - 18 / 0 ns
     - 11.349 / 2.400 ns
   * - ``tdo``
     - shift
     - ``tck`` falling
     - 22 / 0 ns
     - 9.599 / 1.755 ns

The sign-off's timing reports list every endpoint with its worst path, and each
slack above is the worst of the endpoints whose worst path starts or ends at
that port. In the functional modes the worst setup from ``smp_data`` is at the
slow corner, +0.511 ns from ``smp_data[6]`` into the scan input (SCD) of
``scan_retime_6``, against the 7.5 ns bound on crossings. The head retiming
flops ``scan_retime_2`` and ``scan_retime_5`` to ``scan_retime_7`` take the
same pads on the falling ``core_clk`` edge. The sample port's own registers
keep 3.372 ns of setup at the slow corner. The worst hold from ``smp_data``,
0.135 ns at the fast corner in every mode, is into the scan input of the
sample port's register that heads chain 1. In ``shift`` the scan inputs are
worst at the fast corner, where the falling edge reaches the retiming flops
earliest (3.469 ns into ``scan_retime_7``). The worst ``scan_en`` setup is also
at ``scan_retime_7`` and at the fast corner, since its scan enable takes the
pad's own net ahead of the delay cells. No endpoint's worst hold path starts
at ``tdi`` or ``tms``, so their hold slack is not reported. The registers that
their setup paths reach keep at least 0.156 ns of hold at the fast corner, on
paths from other TAP registers. ``scan_out`` is driven low and untimed outside
test mode, and it is not strobed in ``capture``. In test mode the TAP stays in
Test-Logic-Reset, the tester holds ``tdi`` and ``tms`` low, and ``tdo``
floats. ``rst_n`` and ``epoch`` are synchronized on entry, so they have no
budget at the pin.

TDO launches on the falling edge of TCK. Its 22 ns output delay is taken
against the falling edge one period later, where a tester strobes it, so at
20 MHz TDO must be valid 28 ns after the edge that launches it. In run P19 it
settled 7.20 ns after that edge at the slow corner with 8 pF, and its hold
slack at the fast corner is 1.755 ns. A host that samples TDO on the next
rising edge instead has 25 ns at 20 MHz, which this budget does not cover.

Test
----

Scan uses eight chains with ``test_mode`` high. Chain k runs from
``smp_data[k]`` to ``scan_out[k]``, and ``scan_en`` high shifts it. In run P19
the chains hold 987 to 989 scan cells: 987 to 988 flip-flops each (7,902 in
all), and on chains 2, 5, 6 and 7 a head retiming flop that takes the scan
input on the falling edge of its head's clock. Seven lockup latches sit where a chain
passes between clock domains. A load takes 989 shift cycles, 39.56 us at
25 MHz. Every flip-flop is on a chain except the 14 in the TAP (its state,
instruction registers and output stage). ``scripts/scan_description.py`` writes
the chain description from the final netlist, with every cell in shift order
and its clock. In test mode the TAP is held in Test-Logic-Reset, internal
resets come straight from ``rst_n``, which must stay high through shift and
capture, and all 113 clock gates are opened by ``scan_en``, which drives
their SCE pins. Of the chain cells 5,992 are behind a gate, 1,292 of them
behind a gate inside a lane, which is at most two gates deep. The chain
description names each cell's gates. No pattern set is generated here.

*geneseo-trk plan*, section Test protocol, gives the pin states of each step.
A stuck-at capture lowers ``scan_en`` and pulses exactly one of the three
clocks once, so that no pulse launches in one domain and captures in another.
A launch-on-capture transition test pulses ``core_clk`` twice, 7.518 ns apart,
with the other two clocks low, so transition faults are tested at speed in the
``core_clk`` domain only. With ``scan_en`` low in capture every clock gate
follows its functional enable, so a capture pulse reaches a gated register only
where the loaded state opens its gate, as in function. A pattern generator
must therefore model the gates' latches and enables, and launch-on-capture
patterns test the enable logic too.

The shift mode's hold exceptions, from ``tck`` and ``smp_clk`` into the
``core_clk`` domain (*geneseo-trk plan*, section Timing of shift), rest on each
stuck-at capture pulsing exactly one clock and each transition capture pulsing
``core_clk`` alone. A pattern set that pulses two clocks in one capture is not
covered by the signed-off hold figures.

In run P19 setup and hold in ``shift`` are met at every corner. The worst
setup is 2.314 ns, the recovery of a sample port register from ``rst_n`` at
the slow corner, and the worst hold is 0.051 ns at the fast corner, inside the
core. The gate-level shift through all eight chains passed on run P19's
netlist, with two patterns loaded and unloaded
in 989 shift cycles each, one capture on ``tck`` and one without a pulse. It
runs with a fixed 0.1 ns delay on every flip-flop output and no routed delays,
so it checks the order and connection of the chains, and their timing rests on
the sign-off.

Memory self-test needs only ``core_clk`` and ``tck``, with ``test_mode`` low.
The host loads the MBIST instruction (``0011``) and updates its data register
with bit 0 set. March C- then runs on all nine memories at once and takes 2,569
core cycles from ``halted`` to ``done``, and bits 12 to 3 name the failing
memories. The core stays halted until ``rst_n``. IDCODE reads ``0x10E50001``
after reset. In run P19 the gate-level test of the final netlist passed on all
nine memories and read this IDCODE. *geneseo-trk memory self-test* gives the
sequence and the registers for the test floor.

Host software
-------------

The host reaches everything through the TAP with the RING instruction, as
*geneseo-trk interface* describes, and keeps to its host timing rules. A typical
start is to wait for ``init_done`` in STATUS, write the gains and
``power_shift``, write each channel's base rates and aiding, seed each channel
for a named bank, enable the channels, and read each channel's STATUS and
measurement words after every epoch mark. The seed is the P-code generator
state at the first sample of the target bank, which the reference model in
``model/pcode.py`` computes from a satellite number and chip count. On a board
``test_mode`` and ``scan_en`` are tied low, and a pull-up holds ``tdo`` while
it floats.

Hand-off
--------

``make handoff`` builds the views of the routed chip into
``build/flow/handoff`` after the finish stage, from the flow's final database
and GDS, and reads each view back once with the tool that would use it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - File
     - Written and read back
   * - layout
     - ``geneseo_trk.gds``
     - the finished GDS with fill and seal ring. KLayout must find one top
       cell, ``geneseo_trk``, holding the seal ring and the fill cells.
   * - netlist
     - ``geneseo_trk.v``
     - written by OpenROAD and read by OpenSTA with each corner's SPEF and each
       mode's SDC
   * - netlist with supplies
     - ``geneseo_trk.pg.v``
     - the same netlist with supply pins. OpenROAD reads it with the kit's LEF
       views alone, and every instance must connect to VDD and VSS.
   * - abstract
     - ``geneseo_trk.lef``
     - OpenROAD must read one macro whose pins are the netlist's ports
   * - timing models
     - ``geneseo_trk_func_slow.lib``, ``geneseo_trk_func_fast.lib``,
       ``geneseo_trk_shift_slow.lib``, ``geneseo_trk_shift_fast.lib``
     - written from the routed database with that corner's Liberty and SPEF
       and that mode's constraints, with propagated clocks. OpenSTA must read
       one cell with timing arcs and the abstract's pins.
   * - parasitics
     - ``geneseo_trk_slow.spef``, ``geneseo_trk_fast.spef``
     - extracted by OpenROAD. OpenSTA reads them with the netlist and each
       mode's SDC, and every net with a load must be annotated.
   * - constraints
     - ``geneseo_trk_func.sdc``, ``geneseo_trk_shift.sdc``,
       ``geneseo_trk_capture.sdc``, ``geneseo_trk_mbist.sdc``
     - each mode's constraints read on the netlist with propagated clocks, as
       the sign-off reads them, and written flat by OpenSTA
   * - chain description
     - ``scan_description.json``, ``scan_description.txt``
     - written from the hand-off netlist by ``scripts/scan_description.py``,
       which fails on a broken chain
   * - MBIST description
     - ``mbist.rst``
     - a copy of *geneseo-trk memory self-test*

A view fails when it is missing or empty, when its writer or its reader logs a
warning or an error, or when its read-back does not parse. The netlist read by
OpenSTA must hold as many instances as the one with supplies. Views left from an
earlier run are removed before they are written, and ``scripts/handoff.py
--check-only`` reads back a folder of views without building them. The
read-back reports the worst setup and hold slack of every mode at both corners
but does not judge them, since timing is judged by the sign-off. No tool reads
the two descriptions back. The chain description's writer fails on a broken
chain, and the MBIST description is checked only for being present and not
empty.

The views of run P19 were built by ``make handoff`` from its final database,
after the ECO stage, and all 17 were written and read back. The GDS holds one
top cell of 2,662 x 2,662 um with the seal ring and 19 fill cells, and every
instance of the netlist with supplies is on VDD and VSS.

Both SPEF files hold the same parasitics. The platform's extraction rules hold
a single process corner, so the fast SPEF is a copy of the slow one, extracted
at nominal capacitance. The sign-off extracts afresh and takes 1.12 times the
nominal capacitance at the slow corner and 0.88 times at the fast corner. The
views are timed with each mode's flat SDC, written from the same constraints
that the sign-off reads. Timing on the views therefore differs from the
sign-off's, in run P19 by at most 0.053 ns:

=============================== ============== ===========
Worst slack, run P19            Hand-off views Sign-off
=============================== ============== ===========
setup, ``func``, slow corner    0.520 ns       0.467 ns
setup, ``shift``, slow corner   2.541 ns       2.548 ns
hold, ``func``, fast corner     0.043 ns       0.051 ns
hold, ``shift``, slow corner    0.109 ns       0.102 ns
=============================== ============== ===========

The read-back reports setup and hold only. The sign-off's worst check in
``shift`` is the recovery of a sample port register from ``rst_n``, 2.314 ns
at the slow corner, and the table gives its worst setup check beside it.

``capture`` and ``mbist`` read back as ``func`` does at both corners.

The timing models exist for ``func`` and ``shift`` only, at the slow and fast
corners. ``capture`` launches and captures between the chip's own flops while
the tester holds every pin, and ``mbist`` runs behind the TAP, whose pins keep
the constraints of ``func``, so the ``func`` model stands for both. The fast
models take the fast cells with the nominal parasitics above. No model is
given for the typical corner.

The abstract is a block of 2,662 x 2,662 um (run P19) with 30 pins: the 26
signal ports and VDD, VSS, IOVDD and IOVSS. Every pin is a 70 um bond pad on
TopMetal2, and each supply pin has six such ports. Every layer from Metal1 to
TopMetal2 is obstructed over the die inside the seal ring, bond pads
included, so the abstract allows no routing over the chip and it is reached
by bond wires only.

The netlists leave out the cells without devices (core fill, pad fillers,
corner cells and bond pads), which the GDS does contain. Antenna diodes stay in
both, because the SPEF names their pins. The supply check covers VDD and VSS
only, so the pad cells' IOVDD and IOVSS connections are not checked. In run
P19 the netlist held 73,264 instances and 30 ports. The flat SDC of each mode
names the pins of this netlist, and the ``shift`` file lists each D and GATE
pin of its hold exceptions, so a netlist with other instance names needs the
constraints in ``constraints/`` instead. The ``6_final.sdc`` beside the
database is the flow's own view, with the test controls untimed, and is not a
sign-off constraint.

Revision 2
----------

Revision 2 is release 1.2 with one functional change, made as an ECO on
release 1.2's routed database, now with the core ring 5 um apart (*geneseo-trk plan*, sections Epoch scale of
revision 2 and ECO of revision 2). For the board, the tester and the host it
differs from revision 1 only as follows (*geneseo-trk interface*, sections
Host timing rules and Epoch scale):

* IDCODE and the ID register read ``0x20E50001`` (version 2, same part number
  and manufacturer); revision 1 reads ``0x10E50001``. Host software tells the
  revisions apart by this word.
* ``power_shift`` may be written while channels track. Each channel's epoch
  keeps the ``power_shift`` in force at the snapshot of its opening crossing,
  in all three arms and on both lanes, and a write applies to each channel
  from its next epoch. On revision 1 the host had to stop every channel to
  change it.
* A reset of the core domain clears each channel's held shift with the rest of
  the core; no channel dumps before its first crossing after the reset.

Pads, ports, the register map, every other host rule, the memories, the clocks
and the modes are those of revision 1, and a host that changes
``power_shift`` only while no channel tracks reads the same accumulators and
loop-state words from both revisions. The scan chains each take 17 or 18 of the
138 new flops, so a load takes more shift cycles than on revision 1; the
chain description delivered with revision 2's views gives the lengths.
Revision 2's views are named ``geneseo_trk_rev2`` (``make handoff``), beside
revision 1's ``geneseo_trk``.

Revision 2 is not signed off: its ECO run E20 is recorded in *Run E20: the
functional ECO of revision 2*, with what it left open. Until a sign-off of
revision 2 passes, every figure in these notes is revision 1's.

Open items
----------

The sign-off of run P19 ended with SIGNOFF PASS and an empty pending list, so
nothing that it judges is open. Setup and hold are met in every mode at every
corner (worst setup +0.467 ns, worst hold +0.051 ns), clock slew at the
typical corner is 105.57 ps at worst against 150 ps, and the workload power of
53.86 mW meets the goal of 61 mW.

Outside the sign-off, one of the plan's own clock skew targets is missed in
run P19 (*Run P19: the gated design from a clean checkout*, section Clock
tree). The ``core_clk`` registers spread 1.329 ns at the slow corner against
0.5 ns, from the spread between the gated groups (``core_clk`` registers on
the free clock alone spread 0.490 ns). Release 1.1 missed the same target by
less, at 0.516 ns. The ``smp_clk`` registers spread 0.343 ns and the ``tck``
registers 0.254 ns, within their 0.35 ns. *geneseo-trk plan*, section Clock
trees, derives these targets from the budgets and gives the attempts to
balance the gated groups. Setup and hold, which they protect, are met with the
margins above, path by path with each path's own arrivals, and the sign-off's
skew limits on the registers at the pad ports are met (at the slow corner
``smp_clk`` 0.137 ns, ``tck`` 0.709 ns, and ``core_clk`` in shift 0.805 ns).

The mutation check passes its bars (86.7% of all mutants and 85.0% of
control mutants caught, against 85% and 70%). The survivors of the gated RTL,
four of the draw over all modules and three of the control draw, stay listed
with their reasons (*Run M5: mutation check on the gated
RTL*).

Gaps stated above remain. IOVDD and IOVSS were not analysed for IR drop, no
power figure was taken in MBIST or scan, and no pattern set is generated here.
