Run E29: revision 2 with its clock gates in clusters, the scan enable loop mended and a merged register given its own flop
==========================================================================================================================

Run E29 is one ``make rev2-finish`` of commit 0dec509 (13:34 to 17:17), at eight
threads, on the release 1.2 database that run E20 rebuilt in this checkout,
then ``make -j4 rev2-signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``. It is the
first run of three changes:

* Commit 389bdf8: the last scan enable branch buffer of the ECO stage no longer
  takes its own output as input (run E28's loop), and each repair round buffers
  at its driver a net that slew repair leaves over the flow's 0.75 ns target.
* Commit fdcad54: ``scripts/eco_patch.py`` gives lane 1's
  ``part_second_i3[11]``, which release 1.2's synthesis merged into its equal
  twin ``part_second_q3[11]`` and revision 2's keeps apart, a flop of its own,
  and takes the cones of the 22 registers that read it (``run_i4[33]`` to
  ``run_i4[54]``) from the new netlist. The patch grew from 1,049 to 1,164
  cells added and from 436 to 534 start cells left dead. The ``[frozen]``
  table lists the 534.
* Commit 0dec509: each new clock gate and its four flops are placed as a
  cluster into free sites near their common mean before the other new cells,
  and nothing is inserted under a new gate (run E28's 144 sink and 32 root
  buffers failed the frozen clock tree).

Probes before the run
---------------------

E29a ran the ECO stage's placement alone on release 1.2's database with the
new patch (``flow/rev2_eco.tcl`` up to the clusters, 4 threads): with the gate
placed first and its flops at the free places nearest it, a cluster spanned
up to 350 um (half perimeter); with the flops first and the gate at their
mean, 282 um; with nine trials 30 um apart, 179 um, and the slowest new clock
pin read 0.31 ns on the placement estimates. The run took the last form.

The ECO stage
-------------

``runs/e29/rounds.txt`` holds the stage's lines. 32 clusters, the widest
178.8 um; 285 new loads moved to a nearer branch of their start net's tree;
43 new clock sinks hung on the tree (32 gates, 8 ``term_shift`` flops, the two
``snap_parity`` flops and ``part_second_i3[11]``); the eight chains took 17 to
19 new flops each, and 18 new scan enable branch buffers. On the placement
estimates, before repair: setup -4.371 ns, hold -0.537 ns. On the guides after
repair: setup -0.198 ns, hold -0.543 ns (the hold miss on a release 1.2 path
that runs E26 and E27 also read on the guides and not on extracted wires), 2
core pins over their slew limit. 2,950 nets routed by the stage, 849 of them
neighbouring start nets.

Detailed route and repair rounds
--------------------------------

``runs/e29/route.txt`` lists the router's markers pass by pass. The first
route stalled at 22 markers (Metal2 spacing and shorts round
(1513.9, 1253.0) and (1508, 1257)) through its last passes and through the
route after its 30 antenna diodes; the first repair round's route cleared
them, and every later route ended at 0.

========================= ========== ========== ========== ==========
Extracted, slow / fast    First      Round 1    Round 2    Round 3
                          route      route      route      route
========================= ========== ========== ========== ==========
worst setup (ns)          -2.069     -3.031     -1.216     -2.626
total negative setup (ns) -43.418    -24.150    -4.961     -12.949
worst hold (ns)           +0.027     +0.050     +0.050     +0.050
core pins over the flow's 175        105        42         (sign-off)
0.75 ns slew target
clock pins over 0.19 ns   59         56         47         (sign-off)
cells added or resized    -          273        147        35
nets routed again         2,950      931        483        122
========================= ========== ========== ========== ==========

Each round's setup repair ended in its session near -0.65, -1.17 and
-1.30 ns, and each route of the resized and new cells then read worse on
extracted wires. The worst path after round 1 (a probe, E29b, on that
round's database) ran through ``eco2_141`` (``sg13g2_nand2_2``) driving
0.42 pF to ``eco2_137`` 313 um away, at 2.33 ns of slew; the worst path of
the sign-off (``runs/e29/setup_path.txt``) runs from ``product_address[7]``
through the patch's channel selection, a chain of eleven ``wire`` buffers of
up to 156 fF each and ``eco2_419`` (``sg13g2_o21ai_1``) at 2.0 ns of slew, to
``term_shift[5]``: 8.7 ns of data path against 7.518 ns. The patch's
selection logic stands spread over some 500 by 400 um between the clusters,
which stand where free rows wide enough for a scan flop were found, and the
``term_shift`` flops; run E28, whose flops stood at the mean of their own
pins, ended its rounds at -0.443 ns.

Sign-off
--------

``runs/e29/signoff.txt`` holds the sign-off's lines.

``make -j4 rev2-signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` (17:17 to 18:11;
the sign-off's checks eight at a time, which changes no verdict) ended
**SIGNOFF FAIL**, 25 checks passed: lock (compared), design, size, structure,
crossings, placement, antenna, bench 16/16, coverage, mutants, equiv 6/6, rtl
6/6, grid, parasitics, corners, routing, power (54.54 mW against 61), IR
drop, gatesim 22/22, macros, LVS 28/28, DRC 3/3 (density included), sdc,
constraints and exceptions. Its 14 figures went into ``runs/signoff.csv``.

Failed:

* slack: setup -2.626 ns in func, capture and mbist at the slow corner,
  ``product_address[7]`` to ``term_shift[5]``, 33 endpoints; hold +0.050 ns.
* clocks: 8 of 8,066 register clock pins over 150 ps at the typical corner,
  the worst ``epoch_shift[9]`` at 242.5 ps: the flops of the two widest
  clusters, behind an unbuffered ``sg13g2_slgcp_1``.
* electrical: 2 pins over the kit's slew limit at the slow corner,
  ``eco2_slew_32903/A`` and ``eco2_185/Y`` at 2.755 ns against 2.507, on a
  long net of the channel selection.
* frozen: the clock tree differs from the start only by the split register
  ``u_core.g_lane[1].u_lane.part_second_i3[11]``, which the table named with
  ``?`` for each bracket; the sign-off reads brackets as they stand, and the
  table now names the register in full.
* goals: cells added 1,992 (pending, at most 1,500), cells removed 534 (at
  most 436, the copied cones of the merged register), nets rerouted 5,667 (at
  most 3,000; run E28 5,708).

The own checks pass for the floorplan (52.05% utilization, hold buffers
3.41% of the cell area), MBIST IR drop (1.53%), the scan description, scan
enable, the scan chains on the final netlist (8 of 8 chains shift, load and
unload), the X check, MBIST with IDCODE ``0x20E50001`` (9 of 9 macros), the
gate tests (10 passed) and the ``[frozen]`` list against the patch; the
``core_clk`` register spread is 1.481 ns against 1.329 ns (run E28 1.544),
from ``epoch_shift[56]``, the earliest: the new gates hang on leaves where
release 1.2 hung its gates, whose flops sit behind buffers under the gate,
so that the new flops arrive about 0.15 ns ahead of them.

The layout picture by unit is ``runs/e29/units.png``: the squarer's cells
stand on both sides of the accumulator memories, and the patch's selection
spans them.

What it decided
---------------

* Placing the new gates with their flops and nothing under them is the way
  to keep the clock tree frozen: the only clock tree change left is a naming
  fault of the table.
* The loop's fix and the merged register's own flop close structure,
  constraints, equivalence and RTL comparison, and with them power, IR drop
  and the gate-level runs, which now build.
* The clusters as placed cost setup: each cluster goes where a wide enough
  free row stands, the selection logic spreads between them and the
  ``term_shift`` flops across the memories, and every repair round's reroute
  of resized cells reads worse on extracted wires, so that the rounds do not
  converge. A cluster must also span well under 100 um for the clock slew.

Probes after the run, not yet in a run of the stage:

* E29c: ``scripts/eco_patch.py`` splitting the merged register from its twin
  (its own flop on the twin's input, the start loads whose fan-out reaches
  only registers that read it moved to it, 11 shared gates copied): 890
  gates, 139 flops and 32 clock gates added, 433 pins moved, 436 start cells
  dead; its check finds the patched database equal to the new netlist at
  every endpoint. Committed with this record.
* E29d: the cluster search on a 20 um grid to 100 um round the mean put the
  widest cluster at 113.6 um (13 over 60 um), and to 160 um with the distance
  weighed an eighth at 105.0 um (11 over 60 um), the slowest new clock pin
  at 0.237 ns at the slow corner on the estimates. Free rows wide enough for
  a scan flop are what bounds it; not committed.

Next: place the 32 clusters as one block beside the ``term_shift`` flops on
the squarer's side of the memories, with the selection logic between; hang
each new gate on a leaf whose arrival plus the gate's delay meets release
1.2's gated flops; and fewer rerouted neighbours for the nets rerouted goal.
