Runs E27 and E28: revision 2's ECO routed, and its repair on extracted wires
============================================================================

Runs E27 and E28 carry revision 2's ECO stage of run E26 (commit 90684fd,
unchanged in commit f227ef2) through its detailed route, antenna repair,
extraction and the repair rounds on the extracted wires, at eight threads, on
the release 1.2 database that run E20 rebuilt in this checkout. The ECO stage
itself (``make rev2-eco``) was not run again: its inputs were unchanged, so
its database of run E26 (``5_4_eco_groute.odb``) was reused.

Run E27
-------

Run E27 (``make rev2-route`` of commit f227ef2) routed that database again.
Its detailed route repeated run E26's counts exactly, pass for pass (17,672,
5,050, 4,439, 1,468, 908, 523, 319, 260, 224, 118, 34, 7, 7, 3, 3, 3 and 0
markers; 54 minutes), then:

* the antenna check found 35 nets and inserted 58 diodes; the route after them
  went 1,783, 372, 292, 109, 65, 7, 1, 1 and 0;
* one more net broke the antenna rule; the route after its diode went 106, 8,
  3 and 0; the last check found none;
* 139,585 filler cells, then the extraction (``e27/route.txt``).

On the extracted wires (slow corner for setup, fast for hold):

=========================================== =============
After the first route, extracted            Run E27
=========================================== =============
worst setup (ns)                            -1.960
total negative setup (ns)                   -34.313
worst hold (ns)                             -0.063
core pins over their slew limit             299
clock pins of registers over 0.19 ns        0
=========================================== =============

The hold miss of -0.543 ns that run E26 read on the guides' parasitics, on a
release 1.2 path that the stage holds, is not there on the extracted wires:
the worst hold is -0.063 ns.

The worst setup path (``e27/setup_path.txt``) runs from the squarer's
``product_address[6]`` (the dump's channel) through the patch's selection of
the channel's ``power_shift`` value to ``term_shift[7]``: a tree of weak fanout
buffers that repair had added on the placement estimates (``sg13g2_buf_1``
with 8 loads at 0.81 ns of slew), then the patch's gates. The data path takes
8.5 ns against the period of 7.518 ns.

The slew list was led by the patch's own gated clocks. Each of the 32 new
clock gates (``sg13g2_lgcp_1``) drives the clock sink buffers of its four
flops, which stand up to 840 um apart. The sink buffers' inputs saw up to
1.47 ns (``u_core.u_squarer.g_scale[5]``), since repair_design leaves clock
nets alone, and the stage's own buffering looked only at the flops' clock
pins.

The first repair round of run E27 found 70 setup endpoints and took the worst
from -1.960 to -0.091 ns in its session, resizing 125 cells. 105 of them stood
at the round's start, and every standing cell took its own master back after
the step, as the stage then did. The setup repair was therefore almost all
undone. The run was stopped in that round's route; its first route, extracted
wires and database were kept for run E28.

Run E28
-------

Commit 1772b03 changes the repair rounds (``flow/rev2_repair.tcl``) and the
make stages:

* The first detailed route is a stage of its own (``make rev2-detail``), whose
  database and extracted wires are kept as ``5_4_eco_routed*``. The repair
  rounds start from a copy, so that they can be run again without the route.
  Run E28 took run E27's first route as that stage's result, since the
  stage's inputs were unchanged; the stamp was written by hand.
* Each of the patch's gated clock nets whose slowest load is over 0.3 ns
  takes an ``sg13g2_buf_8`` at its gate's output: 31 of the 32 in the first
  round.
* Release 1.2's cells are read from its final DEF. Setup repair runs with them
  held (dont_touch). The patch's cells and the buffers of earlier repair may
  be resized, and each resized cell is legalized and its nets routed again.
  Slew and hold repair hold release 1.2's cells too, and each step ends with
  release 1.2's masters restored.

Run E28 (``make rev2-route`` of commit 1772b03, 09:17 to 11:19) ran the three
rounds. Each round's figures on the extracted wires after its route (slow
corner for setup, fast for hold; ``e27/rounds.txt``):

=================================== ========== ========== ========== ==========
Extracted, after                    first      round 1    round 2    round 3
                                    route
                                    (E27)
=================================== ========== ========== ========== ==========
worst setup (ns)                    -1.960     -0.842     -0.488     -0.443
total negative setup (ns)           -34.313    -16.456    -11.062    -10.455
worst hold (ns)                     -0.063     -0.182     +0.052     +0.051
core pins over their slew limit     299        94         87         89
register clock pins over 0.19 ns    0          6          6          not read
cells the round added or resized    -          252        69         22
nets the round routed again         -          941        282        77
route markers                       see E27    9,042 to 0 4,810 to 0 2,613 to 0
                                               in 8       in 6       in 10
                                               passes;    passes;    passes
                                               946 to 0   29 to 0
                                               in 8 after in 2 after
                                               diodes     diodes
antenna diodes added                58 + 1     28         2          0
=================================== ========== ========== ========== ==========

(Round 2's route went 4,810, 1,507, 1,371, 200, 19 and 0; round 3's went
2,613, 945, 869, 106, 59, 56, 56, 15, 15 and 0, the last passes about five
minutes each on one thread.)

Read from the logs and two probe sessions on copies of the rounds' databases:

* The new gated clocks closed: the buffer at each gate took the sink buffers'
  inputs from up to 1.47 ns to under the limit; one more gate took a buffer in
  round 2 (0.333 ns).
* Setup repair with release 1.2's cells held resized the patch's cells and
  earlier buffers, which stayed (150, 53 and 17 in the three rounds), and
  setup went from -1.960 to -0.443 ns. It stops at about -0.5 ns: the worst
  paths are the squarer's ``product_address`` (the dump's channel) through the
  patch's channel selection into ``term_shift``, and ``term_shift`` through
  the patch's gates and release 1.2's adder into ``write_data`` (-0.522 ns on
  round 1's wires), where the cells that setup repair would grow are release
  1.2's (see the experiments below).
* Slew repair on nets that release 1.2's cells drive resizes the driver, which
  then takes its own master back: 28, 30 and 32 such cells in the three
  rounds, so those nets keep their slew (for example the accumulator memory's
  ``a_dout`` output flops and ``product_address[3]``, whose nets were routed
  again by the ECO). Other nets stay over the limit with a driver of the
  patch's: the scan net from ``epoch_shift[18]`` (Q, already
  ``sg13g2_sdfrbp_2``) to ``epoch_shift[96]`` (SCD) at 1.51 ns, and buffers
  that a round added where its own new nets had no parasitics
  (``sg13g2_buf_1`` ``wire33095`` to ``wire33097``, added in round 2, up to
  1.38 ns). Why slew repair did not buffer the scan net was not traced.
* Six clock pins of release 1.2's leaf ``clknet_leaf_297_core_clk_p2c_regs``,
  which now also drives new flops, read 0.201 to 0.202 ns after rounds 1
  and 2. The stage buffers only the patch's own clock nets.
* Two clock buffers of release 1.2 drive 9 loads against the fanout limit of
  8 (``clkbuf_6_25_0_core_clk_p2c_regs``, ``clkbuf_leaf_1_core_clk_p2c``).
  Where the ninth load came from was not traced.
* Hold closed (+0.051 ns) with 7 and 8 hold buffers in rounds 1 and 2.


Experiments on round 1's database
---------------------------------

Two sessions (E28b, E28c) ran round 2's repair steps on a copy of round 1's
routed database and extracted wires, without routing, to see what is left to
setup repair:

===== =============================================================== ==================
Run   Setup repair                                                    Worst setup in the
                                                                      session (ns)
===== =============================================================== ==================
E28   release 1.2's cells held (the flow)                             -0.522
E28b  release 1.2's cells free                                        +0.037
E28b  then release 1.2's resized cells back to their own masters,     -0.413
      except where the wider cell fits at its own origin with one
      free site beyond it (3 of 19 fit)
E28c  the same with no free site asked for (3 of 19 fit)              -0.413
E28c  every release 1.2 cell back, then setup repair again with them  -0.522
      held
===== =============================================================== ==================

Setup repair needs 19 of release 1.2's cells on the patch's paths to grow,
and 16 of them have no room at their own place, which the frozen placement
keeps. These figures are in-session: the round's new nets have no parasitics
(EST-0027), and round 1 read -0.139 ns in its session against -0.842 ns on
its extracted wires.

Finish and sign-off of run E28
------------------------------

``make rev2-finish`` (fill, GDS with its seal ring, front-end fill, clock report
and the unit picture) and ``make -j4 rev2-signoff`` ran on run E28's routed
database, without ``--record``. The picture shows the finished revision by
unit:

.. image:: e27/units.png

Its verdict is SIGNOFF FAIL: 20 checks passed; gatesim, equiv, rtl,
structure, frozen, power, ir, slack, constrained, goals and record did not
(``e27/signoff.txt``; 11:39 to 12:55):

* Pass: lock (compared), design, size, placement, crossings, antenna, bench
  (16 of 16), grid, parasitics, electrical (the kit's slew limits; the flow's
  own 0.75 ns target is stricter), corners, routing, exceptions, clocks, sdc,
  LVS (28 of 28) and macros.
* Fail, setup (slack): -0.443 ns at the slow corner in ``func``, ``capture``
  and ``mbist``, from ``term_shift[0]`` to ``write_data[19]``; 32 of 17,428
  endpoints miss, by 10.45 ns in all. Hold passes.
* Fail, frozen clock tree: 176 changes, exactly the 144 clock sink buffers and
  32 gate buffers that the stage adds under the patch's clock gates; the
  frozen table excepts only the new sinks.
* Fail, structure, constrained, equiv and rtl, on one fault of the ECO stage:
  the last scan enable branch buffer, ``eco2_scan_enable_buffer_17``, drives
  its own input, a loop that leaves the SCE pins of ``term_shift[1]`` and
  ``term_shift[3]`` undriven from ``scan_en``. The project's own checks found
  it too: ``scripts/check_scan_enable.py`` (2 of 8,189 SCE pins) and the gate
  scan test (chains 0 and 1 unload unknown values; 6 of 8 chains pass), and
  three of the gate tests' failing-case runs, which expect one broken chain,
  found two.
* Error, power, ir and gatesim (final netlist): their benches do not build,
  since Verilator stops on the same loop (``wire x=x``). Power, IR drop and
  the gate-level workload were therefore not measured.
* Fail, goals: ``nets_rerouted`` is 5,708 against 3,000; ``cells_added`` is
  2,079 against 1,500 (pending); ``cells_removed`` and ``cells_moved`` pass;
  ``power_mw`` has no figure (power did not run).
* Error, record: ``runs/signoff.csv`` has no row for ``geneseo_trk_rev2``,
  since the run was not made with ``--record``.
* Fail, equiv, besides the loop: 22 registers of lane 1
  (``run_i4[33]`` to ``run_i4[54]``) have no partner in revision 2's
  synthesized netlist, which holds ``part_second_i3[11]`` instead; the patch
  keeps release 1.2's registers where the two syntheses merged equal
  registers differently. Not yet resolved.
* Fail, rtl, besides the loop: ``read_valid1`` of both lanes and their
  memories' ``A_REN`` differ from the RTL, and ``ls_ren`` of both lanes has no
  partner. Release 1.2's sign-off passed this check; the cause in revision 2
  was not traced.
* Own checks: floorplan, MBIST IR drop, scan description, gate X check and
  gate MBIST (9 of 9 macros, IDCODE 0x20E50001) pass; the excerpt script
  stopped, as it should, on gatesim's error status; the ``core_clk``
  register spread is 1.544 ns against release 1.2's 1.329 ns
  (``scripts/clock_limit.py``: from ``seed_data[35]`` to ``epoch_shift[88]``,
  whose clock passes the gate buffer and a sink buffer), a fail.

Decided
-------

* The repair rounds on extracted wires close hold and take setup to about
  -0.45 ns; the setup left is set by where the ECO placed the patch beside
  release 1.2's cells, which cannot grow where they stand (runs E28, E28b,
  E28c). Slew over the flow's 0.75 ns target stays on nets that release 1.2's
  cells drive.
* The patch's gated clocks cannot be buffered in the clock tree: the sign-off
  counts every buffer under a new gate as a change to the frozen clock tree,
  where only the new sinks are excepted, as the revision's brief asks. Each
  gate's four flops must stand near it instead, so that the gate drives them
  directly (next run).
* The ECO stage's last scan enable branch buffer drove its own input (fixed
  in ``flow/rev2_scan.tcl``: the buffer's input finds its branch before its
  output drives its group).
* ``flow/rev2_repair.tcl`` now also buffers, at their drivers, the nets that
  slew repair leaves over the flow's 0.75 ns target. A session on a copy of
  round 2's database ran it through legalization (19 of 20 such nets
  buffered); it has not been through a route. The sign-off's own slew limit
  is the kit's, which run E28 meets.
* Not reached: revision 2's sign-off passing, and release 1.3.

Next
----

1. Place each new clock gate's four flops together, near the gate and the
   channel selection, so that the gate drives them directly: no clock
   buffers under the gates, a shorter channel selection for setup, and a
   smaller ``core_clk`` spread. This changes the ECO stage, so it and the
   first route run again.
2. Resolve the register matching of the equivalence and RTL checks
   (``run_i4`` of lane 1, ``read_valid1``, ``ls_ren``).
3. Route the repair rounds with the slew buffering, then the sign-off.
4. ``nets_rerouted`` (5,708 against 3,000) is missed on its first attempt:
   each repair round and its neighbouring start nets add to it (941, 282 and
   77 nets in run E28's rounds), so fewer rounds and fewer neighbours routed
   again are the next attempts.
