Verification
============

The top-level testbench, module ``geneseo_trk_tb`` in ``tb/geneseo_trk_tb.sv``,
holds the chip once, as ``dut``, and reaches it only through its pins. It drives
the three clocks, ``rst_n``, ``epoch`` and the sample port, and it reads the chip
back through the TAP as a host would. Its checks derive from
*geneseo-trk interface* and *geneseo-trk plan*, never from the RTL. Expected
values come from two sources: the reference model in ``model/``, which writes
case files into ``tests/cases/``, and the interface manual itself, for the
directed runs.

Testbench
---------

The bench runs four processes beside the test in hand:

* The sample driver changes ``smp_data`` on the falling edge of ``smp_clk`` and
  counts stream samples as in *geneseo-trk interface*, "Sample alignment". It
  releases ``rst_n`` 1 ns after a falling edge of ``smp_clk`` and at least 1 ns
  clear of a rising edge of ``tck``, so sample 0 is the value at the third rising
  edge of ``smp_clk`` after the release. A case run takes its samples from the
  case and a directed run from a fixed pseudo-random sequence. The same process
  raises ``epoch`` for the case's marks.
* The TAP driver changes ``tms`` and ``tdi`` on the falling edge of ``tck`` and
  strobes ``tdo`` 2 ns before the rising edge. It follows the TAP state itself and
  fails the run when ``tdo`` is not high-impedance outside Shift-IR and Shift-DR,
  is high-impedance inside them, or changes at a rising edge. Every instruction
  scan must capture ``0001``.
* The ring process performs one RING scan of 48 bits, least significant bit
  first, and then spends 20 TCK cycles in Run-Test/Idle. On a core clock slower
  than 7.518 ns the idle time grows in proportion. The capture of each scan must
  report the request of the scan before it as completed, with the written data
  for a write, and with ``pending``, ``core_in_reset`` and ``update_dropped``
  clear. A read is therefore two scans, and the second one sends the same read
  again.
* A watchdog ends a run that has not finished in time. For a case run the limit
  is derived from the case's own waits and polls, and a directed run has a fixed
  limit.

Every check that fails prints ``BENCH FAIL`` with the simulated time and the
reason, and ends the run (``+max_failures=N`` lets it go on to N failures). A
run that completes prints ``BENCH PASS`` as its last line.

After reset, on the netlist as on the RTL, the bench judges no output before
``rst_n`` has been asserted, and it sets every variable it reads. ``scan_out``
must be low whenever ``test_mode`` is low, which is everywhere but the scan shift
at the end of run ``tap``.

============ ============================= ==================================================
Clock        Period                        Notes
============ ============================= ==================================================
``core_clk`` ``+period_ns``, else 7.518 ns stopped low during a late core reset in run
                                           ``resets``, and 40 ns (``+slow_period_ns``) for
                                           part of run ``overrun``
``smp_clk``  12.219 ns                     high 6.110 ns, low 6.109 ns
``tck``      50 ns
============ ============================= ==================================================

Runs
----

Each run is one entry of the bench's plusargs. Sign-off adds ``+period_ns`` with
the core clock's period last, and a run's own ``+period_ns``, placed earlier,
takes precedence because the first match is read.

=========== ================================================ ========================================================
Run         Plusargs                                         Checks
=========== ================================================ ========================================================
workload    ``+test=case +case=workload``                    all 16 channels seeded and tracked through four marks,
                                                             against the model, and the throughput figure
closed_loop ``+test=case +case=closed_loop``                 three channels with their carrier and code loops closed
                                                             over seven marks, against the model
seed        ``+test=case +case=seed``                        seeds on time, late, rejected and during the channel's
                                                             own pass, and a re-seed for another satellite, against
                                                             the model
dumps       ``+test=case +case=dumps``                       all three arms of a channel closing in one word,
                                                             interval boundaries in word 255 and in one word on both
                                                             lanes, both lanes closing all six arms in the word of a
                                                             mark, and a full-scale signal at the slowest code rate
                                                             on lane 0, against the model's sums
epochs      ``+test=case +case=epochs +epoch_high_at_reset`` marks one word, one bank and 4,095 samples apart, with
                                                             ``epoch_too_soon``, EPOCH_COUNT and LAST_MARK, against
                                                             the model. Before the case, ``epoch`` high through the
                                                             release of ``rst_n`` must leave EPOCH_COUNT at zero and
                                                             ``epoch_too_soon`` clear (DR-5).
saturation  ``+test=case +case=saturation``                  a clipped signal in phase with channel 4 at a
                                                             ``power_shift`` of 0, whose Re sum must read
                                                             0x7FFFFFFF after the mark with ``saturated`` set,
                                                             ``valid`` and ``lock`` clear and the integrators and
                                                             rates still at their seed values, while channel 5 at
                                                             normal level beside it is valid, not saturated and
                                                             updated, against the model (R2-4)
tap         ``+test=tap``                                    IDCODE after ``rst_n`` and after Test-Logic-Reset, the
                                                             length of every data register, BYPASS for every unlisted
                                                             code, Pause-DR and Pause-IR, ring write and read of
                                                             CONTROL, SEED_DATA, the gains and host loop words,
                                                             read-only and unmapped addresses, then a scan shift
                                                             of two constant values through every chain
resets      ``+test=resets``                                 Test-Logic-Reset right after a ring write (DR-1),
                                                             ``packer_reset`` in mid-traffic with ``restart``,
                                                             UNLOCKED and its clear channel by channel, and epoch
                                                             pulses during and after it (DR-2),
                                                             ``rst_n`` in mid-traffic with an update in the first TCK
                                                             cycles after it, and ring and MBIST updates while the
                                                             core is held in reset by its stopped clock (DR-1)
mbist       ``+test=mbist``                                  MBIST started through the TAP while bank 3 is being
                                                             processed and the loop update after a mark is under
                                                             way (DR-3), polled until done with no failure,
                                                             ``halted`` set and the stated time from ``halted`` to
                                                             ``done``, no bank written while halted, then ``rst_n``
                                                             and normal operation
overrun     ``+test=overrun``                                ``overrun`` and UNLOCKED all ones on a 40 ns core clock,
                                                             a seed for the bank in hand while banks queue, then
                                                             recovery at 7.518 ns, the write-one-to-clear rule of
                                                             STATUS, sticky bits that stay clear and aiding that
                                                             clears UNLOCKED
=========== ================================================ ========================================================

The directed runs expect the following from the interface manual:

* A RING update sent while the core is in reset or still initializing is
  dropped and reported by ``update_dropped`` at the next capture. The
  ``resets`` run sends its first update with no shift, about 0.8 us after
  ``rst_n`` rises, which is inside the 256-cycle initialization. Its next scan
  must capture ``core_in_reset`` and ``update_dropped``, and the write that
  scan sends must then be applied.
* While the core clock is stopped after ``rst_n``, two ring writes, a read and an
  MBIST start are all dropped. Once the clock runs, CONTROL and CARRIER_GAIN
  read their reset values, the MBIST register reads zero, and two new writes of
  CONTROL are each applied once.
* With ``packer_reset`` set, BANK_COUNT does not move for two bank fills and
  ``restart`` stays clear. After the bit is cleared, ``restart`` and UNLOCKED
  (0xFFFF) are set, and writing word 1 of a channel clears that channel's bit
  alone.
* A mark falls on a sample, and samples are discarded while ``packer_reset`` is
  set. Two epoch pulses 100 samples apart during the packer reset therefore give
  no mark, no ``epoch_too_soon`` and no start of the 4,096-sample spacing. A
  pulse just after the bit is cleared is the first mark since ``rst_n`` and is
  accepted, so EPOCH_COUNT reads 1 and ``epoch_too_soon`` stays clear.
* On the 40 ns core clock the reader takes each bank as soon as it has released
  the one before, and the writer refills the released bank and then waits for
  the next. BANK_COUNT therefore steps once a bank, a bank fill (25 us) after the
  reader took bank BANK_COUNT - 4, whose first pass loaded channel 0. A
  SEED_CMD for channel 0 and that bank, sent when the step is seen, arrives
  before the channel's load in the next bank, which must find it late:
  ``seed_busy`` clears and ``seed_late`` is set.
* STATUS bits are cleared by writing one. After the catch-up, writing STATUS
  with every bit but ``overrun`` set, and then writing CONTROL with bit 0 set,
  must leave ``overrun`` set, and writing 1 to bit 0 of STATUS must clear it.
* The MBIST start is scanned so that it reaches the core at about stream sample
  8,830, while the fourth pass of bank 3 streams and the loop update for the
  mark in bank 2 waits for channel 8. Bank 3 then holds samples, not its
  power-up contents. The MBIST register is captured every 26 TCK cycles, and
  the time from the first capture with ``halted`` to the first with ``done``
  must lie within 10% of the 2,569 core cycles that *geneseo-trk interface*
  gives.
* The ring keeps serving requests while the core is halted after MBIST, so
  ``mbist_halted`` can be read in STATUS.
* The scan shift holds ``test_mode`` and ``scan_en`` high and drives every scan
  input with one value for 3,000 sample clocks (36.7 us), longer than a chain of
  about 500 flip-flops takes to fill even at one shift per TCK period. Every
  scan output must then show that value, first 0xA5 and then 0x5A. This holds
  on the RTL, where ``scan_out`` follows ``smp_data``, and on the netlist with
  its chains. ``rst_n`` then restores normal operation.

Case files
----------

A case is a folder ``tests/cases/NAME/`` written by ``model/make_cases.py``. It
holds three files that ``$readmemh`` reads, with one hexadecimal number a line.
The first line may be a ``//`` comment. A missing file fails the run.

================ ==============================================================
File             Contents
================ ==============================================================
``samples.hex``  one sample a line, two digits, Q in the high nibble and I in
                 the low one (the value of ``smp_data``). Line ``s`` is stream
                 sample ``s``, and zeros are driven after the last line.
``epochs.hex``   the stream sample of each mark, ascending, ended by
                 ``ffffffff``. The pin rises just after the rising edge that
                 captures sample ``mark - 2`` and stays high for 4 sample
                 clocks, so the second synchronizer flop first captures 1 with
                 sample ``mark``.
``commands.hex`` the host's commands, four 32-bit words each (``op``, ``a``,
                 ``b``, ``c``), ended by ``op`` 0
================ ==============================================================

== ====== ==================================================================
op Name   Action
== ====== ==================================================================
0  END    ends the case
1  WAIT   waits until stream sample ``a`` has been driven
2  WRITE  ring write of ``b`` to address ``a``
3  EXPECT ring read of address ``a``, which fails unless ``(read & c) == (b
          & c)``
4  POLL   ring reads of address ``a`` until ``(read & c) == (b & c)``, which
          fails after 65,536 samples of stream without a match
5  NOTE   prints ``note a`` to mark a phase of the case
== ====== ==================================================================

A ring write takes about 75 TCK cycles (3.75 us, about 306 samples). The model
places its waits so that a seed is sent before its target bank is loaded, and it
reads measurements only after a POLL has shown the epoch count in the channel's
STATUS word. After the last command the bench checks the last request with one
more capture.

Throughput
----------

After its last command the ``workload`` run reads BANK_CYCLES (0x106), the core
cycles taken to process the last bank, and prints

``FIGURE channel_msps`` = 16 x 2,048 / (BANK_CYCLES x core period in us),

in Msps with one decimal. Its goal is at least 1,309.44 Msps, the rate of 16
channels at 81.84 Msps.

Running
-------

Sign-off builds the bench with Verilator (``--binary --timing``, with
``-DFUNCTIONAL``) and runs it from the repository root, once for every entry:

.. code-block:: sh

   signoff run signoff/geneseo_trk.toml --only design,bench

The ten runs take about 6 s together on the RTL, well inside the 40 s that
sign-off allows, because they are repeated for every mutant and on the
synthesized and final netlists, from three random starts and from all ones.

Revision 2
----------

Revision 2's bench, model and cases are patched copies (``eco/tb.patch``,
``eco/model.patch``), built under ``build/rev2`` by ``make rev2-sources`` and
run by ``signoff run signoff/geneseo_trk_rev2.toml --only design,bench``. Its
runs expect the ID word ``0x20E50001`` wherever revision 1's expect
``0x10E50001``. The six cases of revision 1 pass on it unchanged, since each
writes CONTROL once, before the first mark, and the directed runs change
``power_shift`` only while no channel is active. The patched bench adds two
operations and one run:

== =========== ===============================================================
op Name        Action
== =========== ===============================================================
6  RESET       takes ``rst_n`` low in the middle of the case and releases it;
               the stream and its marks start again from sample 0. A ring read
               of address ``a`` is held in Pause-DR so that its update lands on
               TCK edge ``c[15:0]`` after the release, where it must be dropped
               (``c[31]`` set) or return ``b``
7  EXPECT_NEXT ring read of address ``a``, checked as EXPECT at the next
               capture, so that a read costs one scan
== =========== ===============================================================

=========== ================================================ ========================================================
Run         Plusargs                                         Checks
=========== ================================================ ========================================================
rescale     ``+test=case +case=rescale``                     all 16 channels track while ``power_shift`` changes in
                                                             every epoch; the accumulator words of four epochs of
                                                             every channel, and loop words 3 to 6, 10 and 11 of
                                                             channels 4 and 9, against the model; a mark word that
                                                             holds dumps of both parities (channel 3); a CONTROL
                                                             write that lands on the edge where the table loads
                                                             channels 8 and 9, which keep the old value while
                                                             channels 10 to 15 take the new one; a write one cycle
                                                             before the load of channels 0 and 1; ``rst_n`` in
                                                             mid-epoch with every channel tracking, an update on the
                                                             last TCK edge before the ring accepts requests (dropped)
                                                             and on the first (completed, ID ``0x20E50001``), and
                                                             CONTROL back at ``power_shift`` 8
=========== ================================================ ========================================================

The two writes of ``rescale`` are aligned to the table's load edge at the
signed-off core period of 7.518 ns. The alignment was found once with a probe
inside the design that is not part of the bench, and the mark words and write
samples are constants of the case generator. A change of the load cycle makes
the run fail at channel 8 or channel 0. The eleven runs took 25.8 s together on
an idle machine and 38.0 s beside another job, close to the 40 s that sign-off
allows.

Scratch changes of the RTL that the run was seen to catch: the revision 1
shift taken at squaring, a wrong parity or channel bit in the selected entry, a
wrong parity or channel at the load, a load enable stuck off or on, a stuck
table bit, one entry per channel in place of one per parity, a load one cycle
late, and a load from a ``power_shift`` delayed by one cycle. Channel bit 0 of
the read-side selection inverted is not caught: the two lanes' partner
channels always load the same value on the same edge. The table's and
``term_shift``'s reset values cannot be seen at the pins, since every entry is
loaded before any dump reads it.

Gate-level checks of the final netlist
--------------------------------------

Five scripts check the final netlist (``6_final.v``). Two read its structure
only: ``scripts/scan_description.py`` writes the scan description, and
``scripts/check_scan_enable.py`` proves the scan enable network. Three simulate
it in Icarus Verilog with the kit's cell, pad and functional SRAM models, which
have no timing checks: ``scripts/gate_scan.py``, ``scripts/gate_xcheck.py``
and ``scripts/gate_mbist.py``. Each simulation copies the kit's cell models
into its work folder with a 0.1 ns delay on every flip-flop and latch output
but the latch inside a clock gate. With zero-delay outputs, a flop whose clock
passes a few more buffers than its neighbour's takes the neighbour's new value
in the same step. No routed delay is simulated, so the hold misses of the
``shift`` mode cannot show in these runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Script
     - Check
   * - ``scan_description.py``
     - Traces each chain from its ``smp_data`` pad through buffers and
       inverters to the next scan input (SCD of a scan flop, D of a lockup
       latch), and each cell's clock through buffers, inverters and clock
       gates to the ``core_clk``, ``smp_clk`` or ``tck`` pad. It fails on a
       fork, on a cell reached twice, on a chain whose last cell does not drive
       its ``scan_out`` pad (through buffers, inverters and the ``test_mode``
       gate), on a clock from any other port, on a change of clock without a
       lockup latch that is open while the launching clock is low, and on a
       scan flop that is on no chain. A head retiming flop (``scan_retime_N``)
       must be an ``sg13g2_sdfrbpq``, stand directly ahead of the first flop
       and shift on the falling edge of that flop's clock, through an inverter
       of its own. Every other flop must shift on the rising edge. It writes
       every cell in shift order with its clock, edge or open phase and
       inversion (and a retiming flop's inverter), the clock gate that drives
       its clock and, where gates are nested, every gate up to the clock pad,
       the length, lockup latches,
       retiming flops, scan cells and shift cycles of each chain and the flops
       off the chains, as JSON and as a table. The length counts flops alone,
       as the stitching record does. The scan cells add the retiming flop, and
       the shift cycles, the shift length of a load or unload, equal them. A
       failed run leaves no description behind, not even an earlier one.
   * - ``check_scan_enable.py``
     - Every SCE pin, of scan flops and clock gates alike, must be driven from
       the ``scan_en`` pad through buffers (``sg13g2_buf``,
       ``sg13g2_dlygate``) and nothing else, and no other cell may have an SCE
       pin. A scan flop or clock gate with no net on SCE fails, and so does a
       clock gate cell that has no SCE pin. It then traces the D input of every scan flop back through the
       combinational logic to registers, latches, clock gates and macro outputs
       and lists the scan flops that see another clock there.
   * - ``gate_scan.py``
     - Checks the netlist against the scan description (clock gates included)
       and the stitching record, then shifts a random pattern through all eight chains, and
       loads, captures and unloads patterns through them.
   * - ``gate_xcheck.py``
     - Runs 1,000 core cycles and 150 TCK cycles after reset, with every input
       driven, ``test_mode`` and ``scan_en`` low and the rest of the chip
       four-state, and takes the TAP through reset, an IR scan and a DR scan.
       ``scan_out`` must be low at every falling core edge, and ``tdo`` must be
       known in Shift-IR and Shift-DR, driven in at least one shift cycle and
       high-impedance elsewhere. The clock gates' GATE, SCE and GCLK pins and
       the macros' enables, selects, clocks and ``DLY`` pins must never be
       unknown.
   * - ``gate_mbist.py``
     - Follows *geneseo-trk memory self-test* step by step, reading the tables
       of that manual, and compares every capture and every count at the
       macros' BIST pins with them.

Scan shift
~~~~~~~~~~

``gate_scan`` takes its chains from the scan description
(``scan_description.json`` beside the netlist unless ``--description`` names
another) and checks the netlist against it before it simulates anything. It
follows every link from the cell before it, so each position must hold the
described cell with its kind, clock, edge and inversion. A retiming flop must
also meet the rules of the description in the netlist, whatever the
description says, and be clocked through the inverter that it names. A chain
must end at its last described cell and reach its ``scan_out`` pad with the
described inversion, and its length, lockup latches, retiming flops, scan cells
and shift cycles must agree. A flop other than a retiming flop that shifts on
the falling edge fails, even where the description agrees. No cell
may stand in two places, and no scan flop of the netlist may be missing. Any
difference fails the run at the first place where a chain leaves its
description, and no simulation is built. The chains are then compared with the
record that the stitching wrote (``scan_chains.json``). The flop count, the
order of the flops, the lockup latches and the retiming flops must agree, and a
difference fails
the run. Without a record the script says so and goes on with the description
alone.

The bench holds ``test_mode`` and ``rst_n`` high and drives each clock
separately, rising at the start of a 40 ns cycle and falling at 20 ns. The scan
inputs and ``scan_en`` change a set time after the rising edge (16 ns, the
latest that the tester may, unless ``--input-delay`` gives another), and the
scan outputs are read 1 ns before the next rising edge. A pseudo-random bit a
cycle first enters every scan input, with ``scan_en`` high and the three clocks
pulsing, for the longest chain's flush delay plus 128 cycles. Every bit must
leave after exactly the chain's flush delay, with the chain's inversion, and an
unknown bit counts as wrong. The flush delay is the chain's shift cycles less
one behind a retiming flop, because the retiming flop takes its bit in the
cycle in which the input changes.

The last shift cycles of that shift load the first pattern. Each pattern is
then captured and unloaded while the next is loaded, as the tester does it.
``scan_en`` falls in a cycle without a pulse, the capture cycle follows, and
``scan_en`` rises in another cycle without a pulse before the shift pulses of
the next load. The first capture pulses ``tck`` alone and the second none, and
further patterns (``--patterns``) alternate. A load takes the description's
longest shift cycles unless ``--shift-cycles`` gives another count. Each flop
must unload exactly the value that it was loaded with at the position that the
description gives. After a ``tck`` capture, ``core_clk`` and ``smp_clk`` flops
are compared and ``tck`` flops are not, because with the TAP held in reset
their captured value is functional and the script does not predict it. It
counts how many kept their value and judges nothing on it. After a capture
without a pulse every flop is compared, the ``tck`` flops at the tails of the
retimed chains included. A retiming flop carries no test bit. Its chain's bit
in the cycle that raises ``scan_en`` is set to the opposite of the value that
the retiming flop holds, so a first bit that is lost always shows.

The loads after a capture are the case that the first model of the retiming
flop missed. It counted no shift cycle for the retiming flop, so the tester
applied the first bit in the cycle that raises ``scan_en``. After a capture that
pulses ``tck`` or ``smp_clk`` alone, ``core_clk`` has no falling edge in that
cycle, and the last flop of a retimed chain as long as the load took the
retiming flop's old value. With loads of that length ``gate_scan`` fails
(``test_old_model_fails`` on the small chip, ``test_chip_old_model_fails`` on
the chip's netlist).

Scan enable and the shift hold exceptions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``shift`` mode excepts hold from ``tck`` and from ``smp_clk`` to the D pins
of every ``core_clk`` register and to the GATE pins of the ``core_clk`` clock
gates (*geneseo-trk plan*, section Timing of shift). The exceptions rest on
every scan flop taking SCD whenever ``scan_en`` is high, and
``check_scan_enable.py`` proves that on the final netlist. A path of buffers
alone from the pad to every SCE pin can neither invert nor gate ``scan_en``. Any SCE
pin reached otherwise, an open SCE pin, a cell with an SCE pin that is neither a
scan flop nor a clock gate, a ``scan_en`` net that the input pad does not drive
and a combinational loop in a D fan-in all fail the check. Ports and tie cells
bring no clock into a fan-in. The list of scan flops whose D pin sees another
clock is written for review. The constraints find their pins by query, every
``core_clk`` register's D pin and every ``core_clk`` gate's GATE pin, so the
list is not compared with them.

Memory self-test
~~~~~~~~~~~~~~~~

``gate_mbist`` runs the sequence of *geneseo-trk memory self-test* as the
tester would. It reads the manual's tables and fails, before any simulation,
when they disagree with each other. It requires the netlist's macros to be
exactly those of the manual's memory table, with their cells and word counts.
It then drives the sequence into the netlist TCK cycle by TCK cycle, at the
clock periods of the manual and with ``smp_clk`` running on random samples, and
compares every captured word with the table. Probes on every macro's BIST pins
count the cycles with ``A_BIST_EN`` (and ``B_BIST_EN``) high, the core edge at
which they rose, and the reads, writes, writes of ones and writes of zeros. Each
count must equal the manual's figure exactly, and a macro passes only when its
bit is clear in the last capture. There is no polling and no tolerance. The
manual's section Netlist simulation gives the details and the result of run
P11.

Failing cases
~~~~~~~~~~~~~

Every check that the project writes has a case in ``tests/`` where it fails on
a bad input. The cases marked ``gate`` in ``tests/gate`` need the chip's
netlist, named by ``GATE_NETLIST`` (and the stitching record by
``GATE_CHAINS``). A missing netlist fails them rather than skipping them. Only ``make signoff`` runs them,
with the final netlist. The other cases use small netlists, copies of the
self-test manual, a facts file and empty views, and CI runs them.

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - Check
     - Failing case
     - Run by
   * - ``scan_description.py``
     - ``test_broken_chain_fails``, ``test_fork_fails``,
       ``test_unknown_clock_fails`` (a flop clocked from ``rst_n``),
       ``test_missing_lockup_fails`` and ``test_missing_netlist_fails``, and
       for the retiming flop ``test_retiming_behind_head_fails``,
       ``test_rising_retiming_fails`` (a second inverter),
       ``test_retiming_on_another_clock_fails`` (inverted ``smp_clk`` ahead of
       a ``core_clk`` head), ``test_retiming_without_inverter_fails`` (a clock
       gate behind the inverter), ``test_retiming_master_fails``
       (``sg13g2_sdfrbp_1``) and ``test_falling_flop_fails`` (a falling-edge
       flop in the middle of chain 0)
     - CI
   * - ``gate_scan.py``
     - ``test_swapped_cells_fail`` and ``test_wrong_inversion_fails``
       (description and netlist differ), ``test_missing_description_fails``,
       ``test_broken_small_chains_fail`` (a scan enable tied low in chain 2,
       and a record one flop short on chain 6), and for the retiming flop
       ``test_retiming_described_as_flop_fails``,
       ``test_retiming_described_rising_fails``,
       ``test_retiming_inverter_differs_fails``,
       ``test_retiming_counted_as_flop_fails``,
       ``test_retiming_not_counted_as_cell_fails``,
       ``test_retiming_without_shift_cycle_fails`` and
       ``test_unknown_cell_kind_fails`` (description edited),
       ``test_falling_flop_in_netlist_fails``,
       ``test_retiming_master_in_netlist_fails``,
       ``test_rising_retiming_in_netlist_fails`` and
       ``test_retiming_behind_head_in_netlist_fails`` (netlist and description
       agree on a faulty retiming flop),
       ``test_retiming_missing_from_record_fails`` and
       ``test_old_model_fails`` (loads one shift cycle short of a retimed
       chain)
     - CI
   * - ``gate_scan.py``
     - ``test_scan_enable_lost_fails`` (the SCE pin of flop 400 of chain 5
       tied low), ``test_chip_description_swap_fails`` (positions 500 and
       501 of chain 3 swapped in the description),
       ``test_chip_rising_retiming_fails`` (the first retiming flop clocked
       from its inverter's input, which ``scan_description.py`` refuses too)
       and ``test_chip_old_model_fails`` (loads as long as the flops of the
       longest retimed chain)
     - ``make signoff``
   * - ``check_scan_enable.py``
     - ``test_inverted_scan_enable_fails`` (an SCE pin behind an inverter)
     - CI
   * - ``check_scan_enable.py``
     - ``test_chip_scan_enable_from_test_mode_fails`` (an SCE pin of chain 6
       fed from ``test_mode``)
     - ``make signoff``
   * - ``gate_xcheck.py``
     - ``test_floating_controls_fail`` (the ``tdo`` pad enable and
       accumulator 1's ``B_MEN`` left open)
     - ``make signoff``
   * - ``gate_mbist.py``
     - ``test_manual_disagreement_fails`` (a code in the sequence that the
       instruction table does not give) and ``test_manual_early_capture_fails``
       (the last capture before the edge that always shows ``done``)
     - CI
   * - ``gate_mbist.py``
     - ``test_stuck_bank_bit_fails`` (a bank 2 read bit held low),
       ``test_wrong_idcode_fails`` and ``test_wrong_instruction_code_fails``
       (MBIST given the unlisted code ``0100``)
     - ``make signoff``
   * - ``check_floorplan.py``
     - ``test_bad_floorplan_fails`` (hold buffers, keep-out, macro overlap,
       regions and chains), and for the head retiming flops
       ``test_head_without_retiming_fails``,
       ``test_retiming_behind_the_head_fails``,
       ``test_retiming_ahead_of_a_latch_fails``,
       ``test_retiming_on_another_clock_fails``,
       ``test_rising_retiming_fails``,
       ``test_retiming_ahead_of_a_sample_head_fails`` and
       ``test_retiming_flop_counts_in_balance`` (six chains of four flops and
       a retiming flop against two of four flops)
     - CI
   * - ``ir_mbist.py``
     - ``test_tight_limit_fails`` (a limit of 0.1%)
     - CI
   * - ``handoff.py``
     - ``test_empty_views_fail`` (empty views, the MBIST manual missing, a
       GDS that is no layout)
     - CI
   * - ``handoff.py``
     - ``test_net_without_parasitics_fails`` (one net dropped from the slow
       SPEF)
     - by hand, with ``HANDOFF_DIR``
   * - ``check_rtl_modules.py``
     - ``test_unused_module_fails`` (a module that nothing instantiates) and
       ``test_broken_source_fails`` (a module without ``endmodule``)
     - CI
   * - ``check_wide_space.py``
     - ``test_lines_4um_apart_fail`` (two 16 um TopMetal2 lines 4 um apart
       over 100 um, as the core ring's lines stood, and a 3 um line as close
       to a 16 um one), ``test_no_topmetal2_cannot_run`` and
       ``test_missing_file_or_cell_cannot_run``
     - CI
   * - ``clock_report.py``, ``unit_picture.py``, ``signoff_excerpt.py``
     - ``test_clock_report_fails_without_database``,
       ``test_unit_picture_fails_without_database``,
       ``test_signoff_excerpt_fails_without_timing_report``
     - CI

CI also runs the passing counterparts: the small chains shift, load and
unload, an inverted link shifts, three retimed chains (one with a ``tck`` flop
at its tail) shift, load and unload with inputs 16 ns and 1 ns after the rising
edge, a buffered scan enable passes and lists one crossing, and the repaired
floorplan passes with six retiming flops counted as scan cells.
``gate_xcheck`` has no failing case in CI, since its one case needs the chip's
netlist. The second hand-off case is marked ``gate`` in ``tests/handoff``,
which ``make signoff`` does not run, so no make target runs it.

Other checks
------------

``scripts/check_floorplan.py`` holds a database and the flow's settings to the
floorplan and scan targets: utilization, hold buffers, keep-out, pin sides,
macro orientation, macro overlap, placement regions, routing layers and scan
chains. The chain check counts scan cells (flops and head retiming flops) for
the 2% balance and reports the lockup latches beside them. A chain whose first flop is a rising-edge flop
of any clock but ``smp_clk`` must take its scan input through a retiming flop
(``scan_retime_N``) directly ahead of that flop, on the falling edge of the
same clock. A retiming flop anywhere else, on another clock or edge, or ahead
of a sample-clock head fails the check. With ``--placed``, utilization is
computed and printed as not judged, because a placed database lacks the clock
tree and the hold buffers that the core is sized for. It is judged on the
routed database in ``make signoff``. A database that cannot be read fails the
check. No test covers ``--placed`` itself.

``scripts/ir_mbist.py`` is the static IR check of the MBIST case, described in
*geneseo-trk plan*, section Power.

``scripts/check_wide_space.py`` checks rule TM2.bR of the SG13G2 layout rules
(section 5.25, TopMetal2) on a GDS: two TopMetal2 lines stand at least 5 um
apart where one of them is wider than 5 um and they run side by side for more
than 50 um. The kit's deck runs that rule among its recommended rules as a
separation between the layer and its wide part, which reports a narrow line
beside a wide one but not two wide lines side by side, since their edges lie
in both inputs. The check takes both cases on the merged drawing layer and
prints each marker with its place; a missing file, top cell or layer fails it.
The kit's deck checks M1.e, M1.f, Mn.e and Mn.f, the wide-line spacing rules
of Metal1 to Metal5, in the same way: a probe with two 12 um Metal2 lines
0.5 um apart over 20 um (Mn.f wants 0.6 um) gave no marker from the deck's
``metaln`` table. No check of the project takes those rules for two wide
lines.

``make handoff`` runs ``scripts/handoff.py``, which builds the views for chip
integration from the routed database and reads each back once. A view fails
when it is missing or empty, when its writer or reader logs a warning or an
error, or when its read-back does not parse. The pins of the abstract, the
netlist and the timing models must agree. *Integration notes*, section
Hand-off, lists the views and what each read-back requires. Neither ``make
test`` nor ``make signoff`` runs it.

``make equiv`` runs ``scripts/equiv_gating.py``, which proves the RTL
equivalent to that of release 1.1 (commit 501c669) with ``scan_en`` low. Both
designs are elaborated into one flattened module each. Every flop behind a
clock gate becomes a flop with a load enable on the first ungated clock, the
enable being the AND of ``GATE | SCE`` of each gate on the way, and the gates
go. The macros and pads are cut: their outputs become common inputs and their
inputs outputs, named by instance and pin. Registers are matched by name and
must have the same clock and edge, and net names that only one design has are
made internal, so that no comparison point hangs on a name of the gated RTL
alone. ``equiv_simple`` and ``equiv_induct`` at depth 1 must then prove every
``$equiv`` cell. An unmatched register, an unproven cell, a cell without a
logic model, a gated clock that reaches anything but a flop's rising clock pin
or another gate, a crash or an unparsed status fails the run. It takes each
gate as an enable, so it does not see whether a gated flop is clocked while
in reset (design review G-1 and G-2), and it assumes that both designs start
in step from reset. ``tests/equiv`` shows it failing on a wrong enable, a
wrong enable behind a lane gate and a renamed register.

``scripts/check_rtl_modules.py`` elaborates ``rtl/`` with its hierarchy kept
and fails when a module defined there is not instantiated under
``geneseo_trk``, or when the elaboration fails. ``make test`` runs it on the
RTL through ``tests/rtl``.

``make preflight`` (``scripts/preflight.py``) checks, ahead of ``synth`` and
of the sign-off, every tool, Python module, kit folder and flow folder that
they use, and lists what is missing. ``tests/gate/test_preflight.py`` shows it
failing on a missing module, a missing tool and an unset kit.

``make power-estimate`` (``scripts/power_estimate.py``) gives the workload's
power before routing. It writes the netlist of a placed or clock-tree
database, runs the locked bench's workload on it in Verilator with the kit's
models and no delays, counts every net's transitions and time high, and
reports power at the typical corner with wires estimated from placement, by
group and by unit. The clocks are removed after grouping, so that the
simulated activity, gated clocks included, counts on every clock pin. It fails
when the bench does not pass, when the activity covers less than 95% of the
pins, or when an instance's power is outside 0 to 1 W (the tool's power
calculation on several threads gave such figures, so it runs on one).
``tests/power`` shows it failing on a missing database, failing bench logs and
activity from another design. It estimates and judges nothing: the sign-off's
power check on the routed design is the figure that counts.

Three scripts write the run records and judge nothing. Each fails when it
cannot do its work, and since the first two run inside a flow stage, their
failure stops that stage.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Script
     - Run by
     - Output
   * - ``clock_report.py``
     - ``route``, ``finish``
     - insertion delay, skew and worst sink slew of each clock, for its
       registers, each branch behind a clock gate and its macros, at the slow
       and fast corners, and the worst sink slew at the typical corner. After
       routing the parasitics are estimated from placement, and after
       finishing they come from ``6_final.spef``. It fails on a missing file
       or Liberty, a tool error, an unparsed line, or a clock that is not
       defined or reaches no register.
   * - ``unit_picture.py``
     - ``place``, ``finish``
     - the placement coloured by unit. A cell takes its unit from its instance
       name, and a cell whose name gives none takes the unit that most of its
       labelled neighbours hold, over up to six rounds. Nets of more than 40
       pins are left out, and buffers that the flow added are drawn in a class
       of their own. It fails without a database or when the cells cannot be
       classified.
   * - ``signoff_excerpt.py``
     - ``make signoff``
     - every sign-off check with its status and failing items, the verdict,
       and the worst setup and hold path of each mode at its worst corner,
       whose slack must match the report within 0.1 ps, and the verdict lines
       of the project's own checks from their logs. It fails when the report,
       a section of it, a timing report, a path or an own check's log is
       missing.

Where the checks run
--------------------

``make test`` is the CI command. It runs five parts:

1. ``pytest -m 'not gate'`` over ``model``, ``tests/check_floorplan``,
   ``tests/gate``, ``tests/reports``, ``tests/handoff``, ``tests/equiv``,
   ``tests/rtl``, ``tests/drc``, ``tests/eco`` and ``tests/eco_chains``: the model's tests,
   the RTL module check and the failing cases marked CI above.
2. ``signoff run --only lock,design,bench,coverage,mutants``.
3. The flow through global placement (synthesis, floorplan, global placement
   with the chains stitched), then ``check_floorplan.py --placed`` on
   ``3_3_place_gp.odb``, ``pytest tests/ir``, and ``signoff run --early`` on
   ``3_3_place_gp.odb``.
4. ``make equiv``.
5. ``make test-rev2``, the model's tests and ``signoff run --only
   lock,design,bench`` on revision 2's patched copies.

The IR case reads the detailed placement (``3_place.odb``), which the CI flow
does not build. On a clean checkout it therefore finds no database and fails,
and in a build folder that still holds an earlier placement it runs on that
one. CI simulates no netlist of the chip, writes no scan description of it,
runs no scan enable proof and builds no hand-off views.

``make signoff`` runs the whole flow to the filled GDS and then the steps below
side by side. A step that fails leaves a mark in ``build/signoff``, every step
runs even when another fails, and the last line names the failed steps.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Step
     - What it runs
   * - ``signoff-run``
     - ``signoff run`` on the final database, every check
   * - ``signoff-floorplan``
     - ``check_floorplan.py`` on ``6_final.odb``, utilization judged
   * - ``signoff-ir``
     - ``ir_mbist.py`` on ``6_final.odb``
   * - ``signoff-scan-description``
     - ``scan_description.py`` on ``6_final.v``, into the results folder
   * - ``signoff-scan-enable``
     - ``check_scan_enable.py`` with that description, after it
   * - ``signoff-gate-scan``
     - ``gate_scan.py`` with that description and ``scan_chains.json``, after
       it
   * - ``signoff-gate-xcheck``
     - ``gate_xcheck.py``
   * - ``signoff-gate-mbist``
     - ``gate_mbist.py``
   * - ``signoff-gate-tests``
     - ``pytest -m gate tests/gate`` on ``6_final.v``
   * - ``signoff-wide-space``
     - ``check_wide_space.py`` on ``6_final.gds``
   * - ``signoff-excerpt``
     - ``signoff_excerpt.py``, after all the steps above

When the scan description fails, the two steps after it find no description and
fail as well.

Results of run P11
------------------

The figures below come from the final netlist and routed database of run P11.
The scan description, the scan enable proof, the present ``gate_scan`` and
``gate_mbist`` and the hand-off ran on them after the run. The other figures
are those of the run's record.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Run P11
   * - scan description
     - 7,903 scan flops on eight chains of 987 to 988, 6 lockup latches and 14
       flops off the chains, as *geneseo-trk plan*, section Test, tabulates
   * - scan enable
     - 7,905 SCE pins (7,903 scan flops and two clock gates) through 4 to 10
       buffers, and 565 scan flops whose D pin sees another clock
   * - scan shift
     - every chain matches its description, and 512 bits leave each chain
       after exactly 988 cycles (987 on chain 7)
   * - X check
     - pass
   * - memory self-test
     - pass on all nine macros, ``0x2001`` in step 10 and ``0x2002`` in step
       12, with every enable time and access count as stated
   * - floorplan
     - pass but utilization, 55.76% routed (52% after placement) against
       53% +/- 2, with hold buffers at 3.30% of the cell area
   * - MBIST IR drop
     - 1.59% on VDD and 1.64% on VSS at 1.25 times the load, against 2%
   * - hand-off
     - all 17 views written and read back (*Integration notes*, section
       Hand-off)
