Integration notes
=================

geneseo-trk is delivered as a finished chip with its pad ring, so the board,
the tester and the host software are its only neighbours. Figures come from the
routed database and the sign-off of run P11 unless another run is named. The
chip is not signed off, and the items still open are listed at the end.

Die and pads
------------

The die of run P11 is 2,631 um square (6.92 mm2). Each side carries a row of
the kit's I/O cells, 80 um wide along the side and 180 um deep, between 140 and
320 um inside the die edge, with corner cells in the four corners and I/O
fillers between the pads. Every pad cell has a 70 um square bond pad
(``bondpad_70x70``) level with it, centred 105 um inside the die edge. The seal
ring lies in the outer 70 um.

The pad script (``flow/pads.tcl``) cuts the row of each side into equal slots
and centres one pad in each, so that pad k (counted from 0) of the n pads on a
side has its centre at 320 + (k + 0.5)(D - 640)/n um from the die's west or
south edge, for a die side D, rounded to 1 um. On the die of run P11 that is a
pitch of 117.1 um on the west side, 199.1 um on the north, 124.4 um on the east
and 284.4 um on the south. Pads run from south to north on the west and east
sides, and from west to east on the north and south sides.

The specification's outline sets the die area between 7.0 and 7.25 mm2 (2,646
to 2,693 um square), which the die of run P11 misses. *geneseo-trk plan*,
section Floorplan, derives the closing core as 1,965.60 um and the die as
2,692 um square, so every pad centre moves by the rule above. The sides and the
order below stay as they are.

The table gives every pad of run P11, read back from its routed database
(``6_final.def``), where each signal port connects to the pad cell and the bond
pad named after it. The centre is measured along the side.

=====  ===  ===========  ===========  ======================  ===================
Side   No.  Centre (um)  Signal       Kit cell                Instance
=====  ===  ===========  ===========  ======================  ===================
west   1    379          IOVSS        sg13g2_IOPadIOVss       u_pad_iovss_w0
west   2    496          IOVDD        sg13g2_IOPadIOVdd       u_pad_iovdd_w0
west   3    613          smp_data[0]  sg13g2_IOPadIn          g_smp_data[0].u_pad
west   4    730          VDD          sg13g2_IOPadVdd         u_pad_vdd_w0
west   5    847          VSS          sg13g2_IOPadVss         u_pad_vss_w0
west   6    964          smp_data[1]  sg13g2_IOPadIn          g_smp_data[1].u_pad
west   7    1,081        smp_data[2]  sg13g2_IOPadIn          g_smp_data[2].u_pad
west   8    1,198        smp_data[3]  sg13g2_IOPadIn          g_smp_data[3].u_pad
west   9    1,316        smp_clk      sg13g2_IOPadIn          u_pad_smp_clk
west   10   1,433        smp_data[4]  sg13g2_IOPadIn          g_smp_data[4].u_pad
west   11   1,550        smp_data[5]  sg13g2_IOPadIn          g_smp_data[5].u_pad
west   12   1,667        smp_data[6]  sg13g2_IOPadIn          g_smp_data[6].u_pad
west   13   1,784        VSS          sg13g2_IOPadVss         u_pad_vss_w1
west   14   1,901        VDD          sg13g2_IOPadVdd         u_pad_vdd_w1
west   15   2,018        smp_data[7]  sg13g2_IOPadIn          g_smp_data[7].u_pad
west   16   2,135        IOVDD        sg13g2_IOPadIOVdd       u_pad_iovdd_w1
west   17   2,252        IOVSS        sg13g2_IOPadIOVss       u_pad_iovss_w1
north  1    420          epoch        sg13g2_IOPadIn          u_pad_epoch
north  2    619          rst_n        sg13g2_IOPadIn          u_pad_rst_n
north  3    818          tck          sg13g2_IOPadIn          u_pad_tck
north  4    1,017        tms          sg13g2_IOPadIn          u_pad_tms
north  5    1,216        VDD          sg13g2_IOPadVdd         u_pad_vdd_n0
north  6    1,415        VSS          sg13g2_IOPadVss         u_pad_vss_n0
north  7    1,614        tdi          sg13g2_IOPadIn          u_pad_tdi
north  8    1,813        tdo          sg13g2_IOPadTriOut16mA  u_pad_tdo
north  9    2,012        IOVDD        sg13g2_IOPadIOVdd       u_pad_iovdd_n0
north  10   2,211        IOVSS        sg13g2_IOPadIOVss       u_pad_iovss_n0
east   1    382          IOVSS        sg13g2_IOPadIOVss       u_pad_iovss_e0
east   2    507          scan_out[0]  sg13g2_IOPadOut16mA     g_scan_out[0].u_pad
east   3    631          scan_out[1]  sg13g2_IOPadOut16mA     g_scan_out[1].u_pad
east   4    756          VDD          sg13g2_IOPadVdd         u_pad_vdd_e0
east   5    880          VSS          sg13g2_IOPadVss         u_pad_vss_e0
east   6    1,004        scan_out[2]  sg13g2_IOPadOut16mA     g_scan_out[2].u_pad
east   7    1,129        scan_out[3]  sg13g2_IOPadOut16mA     g_scan_out[3].u_pad
east   8    1,253        scan_out[4]  sg13g2_IOPadOut16mA     g_scan_out[4].u_pad
east   9    1,378        scan_out[5]  sg13g2_IOPadOut16mA     g_scan_out[5].u_pad
east   10   1,502        scan_out[6]  sg13g2_IOPadOut16mA     g_scan_out[6].u_pad
east   11   1,627        scan_out[7]  sg13g2_IOPadOut16mA     g_scan_out[7].u_pad
east   12   1,751        VSS          sg13g2_IOPadVss         u_pad_vss_e1
east   13   1,875        VDD          sg13g2_IOPadVdd         u_pad_vdd_e1
east   14   2,000        IOVDD        sg13g2_IOPadIOVdd       u_pad_iovdd_e0
east   15   2,124        IOVSS        sg13g2_IOPadIOVss       u_pad_iovss_e1
east   16   2,249        IOVDD        sg13g2_IOPadIOVdd       u_pad_iovdd_e1
south  1    462          IOVDD        sg13g2_IOPadIOVdd       u_pad_iovdd_s0
south  2    747          scan_en      sg13g2_IOPadIn          u_pad_scan_en
south  3    1,031        VDD          sg13g2_IOPadVdd         u_pad_vdd_s0
south  4    1,316        core_clk     sg13g2_IOPadIn          u_pad_core_clk
south  5    1,600        VSS          sg13g2_IOPadVss         u_pad_vss_s0
south  6    1,884        test_mode    sg13g2_IOPadIn          u_pad_test_mode
south  7    2,169        IOVSS        sg13g2_IOPadIOVss       u_pad_iovss_s0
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

Power was taken in run P11 on the bench's workload run, with all 16 channels
tracked in ``func``, at the typical corner (1.20 V, 25 C).

========================== ==========
Group                      Run P11
========================== ==========
total                      90.3 mW
clock network              41.6 mW
flip-flops and latches     39.9 mW
combinational logic        7.4 mW
memories                   1.2 mW
pad cells                  0.3 mW
leakage                    0.02 mW
========================== ==========

The total is about 75 mA from the 1.2 V supply. The activity comes from a
simulation without cell delays, so glitch power is left out. The current that
IOVDD delivers into the board loads was not estimated, and no power figure was
taken in MBIST or scan.

Static IR drop in run P11 is 0.35% on VDD (4.21 mV) and 0.33% on VSS
(4.02 mV) on the workload, against 1.6% at unit load. With all nine memories in
MBIST at 1.25 times their load it is 1.59% on VDD and 1.64% on VSS, against 2%
(``scripts/ir_mbist.py``). Both analyses take the supplies as ideal at the pads
and leave out the pads' own current. IOVDD and IOVSS were not analysed.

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

``core_clk`` is free running. ``smp_clk`` comes from the L2 front end with the
sample data, both launched on its rising edge. Timing takes every clock at a
50% duty cycle and allows 3% of its period as setup uncertainty (0.226 ns,
0.367 ns and 1.5 ns, and 1.2 ns in shift) and 50 ps for hold. The jitter of
the clock sources must fit inside these.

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
lower one. Both loads lie beyond the output pads' own capacitance limit in the
kit (2.1 pF for ``sg13g2_IOPadOut16mA``, 2.2 pF for ``sg13g2_IOPadTriOut16mA``)
but inside their delay tables (15 pF and 10 pF). Sign-off holds these nine pad
pins to the range of their tables and does not judge their slew.

Run P11 was timed with 10 pF on ``tdo`` as well, because its constraints then
set 10 pF on every output. The constraints now set 8 pF on ``tdo``, and every
``tdo`` figure below is still the 10 pF figure of run P11.

Each budget is the delay outside the chip, against the named clock edge at its
pin. The slack is the worst of run P11 over the three corners, setup at the
slow corner and hold at the fast one unless noted.

.. list-table::
   :header-rows: 1

   * - Port
     - Modes
     - Reference edge
     - Delay outside, max / min
     - Slack in run P11, setup / hold
   * - ``smp_data``
     - func, capture, mbist
     - ``smp_clk`` rising
     - 5.5 / 0 ns
     - 0.46 / 0.21 ns
   * - ``tdi``, ``tms``
     - func, mbist
     - ``tck`` rising
     - 20 / 0 ns
     - 24.19 ns / met
   * - ``tdo``
     - func, capture, mbist
     - ``tck`` falling
     - 22 / 0 ns
     - 19.16 / 1.68 ns
   * - ``smp_data`` as scan inputs
     - shift
     - ``core_clk`` rising
     - 16 / 0 ns
     - 19.52 / -3.36 ns (hold at the slow corner)
   * - ``scan_en``
     - shift
     - ``core_clk`` rising
     - 16 / 0 ns
     - 19.12 / -1.74 ns (hold at the slow corner)
   * - ``scan_out``
     - shift
     - ``core_clk`` rising
     - 18 / 0 ns
     - 11.53 / 2.27 ns
   * - ``tdo``
     - shift
     - ``tck`` falling
     - 22 / 0 ns
     - 9.46 / 1.68 ns

The worst setup endpoints of ``smp_data`` in the functional modes are the scan
inputs of the chain heads that the same pads feed, which the 7.5 ns limit on
crossings bounds. The sample port's own registers keep 3.08 ns. ``scan_out`` is
driven low and untimed outside test mode, and it is not strobed in
``capture``. In test mode the TAP stays in Test-Logic-Reset, the tester holds
``tdi`` and ``tms`` low, and ``tdo`` floats. ``rst_n`` and ``epoch`` are
synchronized on entry, so they have no budget at the pin.

TDO launches on the falling edge of TCK. Its 22 ns output delay is taken
against the falling edge one period later, where a tester strobes it, so at
20 MHz TDO must be valid 28 ns after the edge that launches it. In run P11 it
settled 7.34 ns after that edge at the slow corner with 10 pF, and it held its
previous value for at least 1.68 ns at the fast corner. A host that samples TDO
on the next rising edge instead has 25 ns at 20 MHz, which this budget does not
cover.

Test
----

Scan uses eight chains with ``test_mode`` high. Chain k runs from
``smp_data[k]`` to ``scan_out[k]``, and ``scan_en`` high shifts it. In run P11
the chains hold 987 to 988 flip-flops (7,903 in all), with 6 lockup latches
where a chain passes between clock domains, so a load takes 988 shifts, 39.5 us
at 25 MHz. Every flip-flop is on a chain except the 14 in the TAP (its state,
instruction registers and output stage). ``scripts/scan_description.py``
writes the chain description from the final netlist, with every cell in shift
order and its clock. In test mode the TAP is held in Test-Logic-Reset,
internal resets come straight from ``rst_n``, which must stay high through
shift and capture, and the clock gates are opened by ``scan_en``. No pattern
set is generated here.

*geneseo-trk plan*, section Test protocol, gives the pin states of each step.
A stuck-at capture lowers ``scan_en`` and pulses exactly one of the three
clocks once, so that no pulse launches in one domain and captures in another.
A launch-on-capture transition test pulses ``core_clk`` twice, 7.518 ns apart,
with the other two clocks low, so transition faults are tested at speed in the
``core_clk`` domain only.

Run P11 misses hold in shift by up to 3.36 ns, so its chains are not expected
to shift reliably on silicon. The gate-level shift through all eight chains,
which passed on run P11's netlist, runs with a fixed 0.1 ns delay on every
flip-flop output and no routed delays, so it cannot show this.

Memory self-test needs only ``core_clk`` and ``tck``, with ``test_mode`` low.
The host loads the MBIST instruction (``0011``) and updates its data register
with bit 0 set. March C- then runs on all nine memories at once and takes 2,569
core cycles from ``halted`` to ``done``, and bits 12 to 3 name the failing
memories. The core stays halted until ``rst_n``. IDCODE reads ``0x10E50001``
after reset. *geneseo-trk memory self-test* gives the sequence and the
registers for the test floor.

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

On run P11's routed database all 17 views were written and read back, and the
figures below come from that run. Run P11 came before the flow's ECO stage,
whereas ``make handoff`` takes the database after it.

Both SPEF files hold the same parasitics. The platform's extraction rules hold
a single process corner, so the fast SPEF is a copy of the slow one, extracted
at nominal capacitance. The sign-off extracts afresh and takes 1.12 times the
nominal capacitance at the slow corner and 0.88 times at the fast corner. The
views were also timed with the present constraints, which add the ``shift``
hold exception at scan-flop D pins and 8 pF on ``tdo`` to those of run P11's
sign-off. Timing on the views therefore differs from the sign-off's:

=============================== ============== ===========
Worst slack, run P11            Hand-off views Sign-off
=============================== ============== ===========
setup, ``func``, slow corner    -0.118 ns      -0.518 ns
hold, ``func``, fast corner     -0.193 ns      -0.162 ns
hold, ``shift``, slow corner    -3.227 ns      -3.362 ns
=============================== ============== ===========

The timing models exist for ``func`` and ``shift`` only, at the slow and fast
corners. ``capture`` launches and captures between the chip's own flops while
the tester holds every pin, and ``mbist`` runs behind the TAP, whose pins keep
the constraints of ``func``, so the ``func`` model stands for both. The fast
models take the fast cells with the nominal parasitics above. No model is
given for the typical corner.

The abstract is a block of 2,631 x 2,631 um (run P11) with 30 pins: the 26
signal ports and VDD, VSS, IOVDD and IOVSS. Every pin is a 70 um bond pad on
TopMetal2, and each supply pin has six such ports. Every layer from Metal1 to
TopMetal2 is obstructed over the die inside the seal ring, bond pads
included, so the abstract allows no routing over the chip and it is reached
by bond wires only.

The netlists leave out the cells without devices (core fill, pad fillers,
corner cells and bond pads), which the GDS does contain. Antenna diodes stay in
both, because the SPEF names their pins. The supply check covers VDD and VSS
only, so the pad cells' IOVDD and IOVSS connections are not checked. In run
P11 the netlist held 79,005 instances and 30 ports. The flat SDC of each mode
names the pins of this netlist, and the ``shift`` file lists each scan-flop D
pin of its hold exception, so a netlist with other instance names needs the
constraints in ``constraints/`` instead. The ``6_final.sdc`` beside the
database is the flow's own view, with the test controls untimed, and is not a
sign-off constraint.

Open items
----------

The sign-off of run P11 ended SIGNOFF FAIL. Four of its checks stayed open
with the figures below. Twenty more failed only because the pending list still
held rows for them under which nothing failed, and those rows have since been
removed.

.. list-table::
   :header-rows: 1

   * - Item
     - Run P11
     - Limit
   * - setup in func, capture and mbist
     - -0.518 ns on 56 endpoints at the slow corner, -7.1 ns in all: the
       squarer's queue into ``issue_q``, the sample port's valid into the epoch
       count, a lane's carrier adder
     - met
   * - hold in func, capture and mbist
     - -0.162 ns on 29 endpoints at the fast corner, most of them scan inputs
       of ``bank_ctrl``, and -0.052 ns on 5 endpoints at the typical corner, an
       MBIST address counter
     - met
   * - hold in shift
     - -3.36 ns on 5,584 endpoints at the slow corner (-2.11 ns at the typical
       and -1.41 ns at the fast corner): ``scan_en`` into 5,238 scan-enable
       pins, ``smp_data`` into the chain heads, and 341 data pins on crossings
     - met
   * - ``tdo`` pad load
     - 10.25 pF at the pad pin with a 10 pF board load
     - 10 pF
   * - memory data outputs
     - up to 97.9 fF on 36 pins at the slow corner
     - 64 fF
   * - accumulator 0 ``B_DIN``
     - 0.777 ns of slew
     - 0.595 ns
   * - clock slew at the typical corner
     - 395 ps on 26 lane flip-flops
     - 150 ps
   * - utilization
     - 55.76%, of which placement gave 52%
     - 53% +/- 2
   * - DRC
     - 164 markers in the power grid: TopVia2 width and spacing (TV2.a and
       TV2.b, 80 each) at the west core ring near y 1,900 um, and TopMetal2
       spacing (TM2.bR, 4) at a 3 um gap between a VDD and a VSS stripe
     - none
   * - die area
     - 6.92 mm2, not yet a goal in that sign-off
     - 7.0 to 7.25 mm2

No repair ran on the routed database of run P11, since the flow's ECO stage
came after it, and ``tdo`` has not been timed at 8 pF. Sign-off also left some things unchecked. LVS and DRC treat the
memories and the kit's pad, bond pad, corner and filler cells as black boxes,
and 727 markers where a bond pad meets its I/O cell were not counted. Antennas
were not checked at the inputs of the output pads and bond pads, for want of
gate areas in their LEF. Equivalence and the RTL comparison ran with
``scan_en`` at 0 and did not compare ``scan_out``.
