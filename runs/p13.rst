Run P13: closing run of the closure work
========================================

Run P13 is one ``make -j8 signoff`` in a clean clone of the repository, with
its build folder empty at the start. The make was started at commit 841d864
(after two restarts of the same clone, at synthesis and at global placement,
for the faults of commits f4f1ec3 and 841d864 that it found early). Before its
ECO stage began, the clone was brought to commit dcf3408, which changed only
``flow/eco.tcl``, and before its sign-off to commit f30864c, which changed
documents and the shift-mode hold exception, a line that the flow's own
constraints never read. Four threads for placement, eight after it, four for the
sign-off.

.. image:: p13/layout.png

Placement and clock tree
------------------------

.. image:: p13/place_units.png

Timing-driven placement at 0.55 took 9 minutes for global placement and 6 for
legalization and repair; the placed worst setup was +0.348 ns (flow's view,
ideal clocks) and the wirelength 3.756 m. The clock stage held the 11 SRAM
clock pins off the tree, gave each its own leaf buffer, put a buffer beside
84 sinks over 0.19 ns of slew (13 stayed over after three rounds), balanced
the free registers and the two lane branches to medians of 3.72, 3.78 and
3.74 ns at the slow corner, and put 9 delay cells at the ``scan_en`` pad
(worst hold -3.45 to +0.34 ns). Repair after the tree left setup and hold met
in the flow's view (hold +0.050 ns, the margin).

Routing and the ECO stage
-------------------------

Global routing ended with no overflow (Metal2 35.2%, Metal3 31.1%) and setup
at +0.543 ns in the flow's view. Detailed routing took 25 minutes to no marker,
and two antenna passes added 57 and 2 diodes::

    violations by round: 17920 4124 3263 75 0
    antenna: 57 diodes;  529 129 105 0
    antenna: 2 diodes;   32 14 20 0;  check_antennas: 0

The ECO stage (33 minutes) read the routed database at the sign-off's corners
(the kit's extraction rules, capacitance at 1.12 and 0.88 of nominal):

=========================================== ============ ============
ECO figure                                  before       after
=========================================== ============ ============
worst setup, slow (flow constraints)        +0.937 ns    +0.781 ns
worst hold, fast (flow constraints)         -0.000 ns    -0.036 ns
slew misses repaired                        115          47 buffers
hold buffers added                          43           -
=========================================== ============ ============

It then routed all 76,699 signal nets again (171 jumpers and 13 diodes on the
global routes, three detailed-routing antenna rounds of 69, 4 and 0 nets). The
reroute cost 0.086 ns of hold on one path, which the stage did not repair
again.

Finishing
---------

.. image:: p13/final_units.png

The clock report of the finished database (its SPEF, func constraints, no
OCV derates) is in ``p13/clock_report.txt``:

=========== =================== ====== ===== ===== ===== ==========
clock       group               corner min   max   skew  slew (typ)
=========== =================== ====== ===== ===== ===== ==========
core_clk    registers           slow   2.923 3.698 0.775
core_clk    registers           fast   1.290 1.681 0.391 0.127
core_clk    lane 0 branch       slow   2.923 3.189 0.266 0.072
core_clk    lane 1 branch       slow   2.954 3.219 0.265 0.103
core_clk    macros              slow   3.255 3.475 0.221 0.042
smp_clk     registers           slow   1.297 1.755 0.459 0.122
tck         registers           slow   1.215 1.331 0.116 0.038
=========== =================== ====== ===== ===== ===== ==========

Every clock sink is under 150 ps of slew at the typical corner (0.127 ns worst,
``u_squarer.term[24]``). The skew over the ``core_clk`` registers is 0.775 ns
at the slow corner, over the plan's target of 0.5 ns: the buffers beside the
slow sinks added their own delay, and the group medians stand within 0.06 ns.

Sign-off
--------

The whole sign-off of the ``make signoff`` ran at commit f30864c's
constraints. Three of its misses came from the sign-off configuration rather
than the layout, and were fixed and checked again on the same database:

* crossings failed on the chain-end entry, which still named run P11's chain
  ends; with the entry naming the tck flops that now end chains 4 to 7
  (commit 026bcdb), ``signoff run --only crossings`` passes,
  20 of 20 items.
* shift hold missed by 1.784 ns at smp_clk into core_clk D pins
  (``held_data`` into ``word_data``), which the exception did not cover, and
  the exception check found a bound without its comment. With the constraints
  of commit 0848cba, ``signoff run --only slack,clocks,electrical,sdc,
  constrained,exceptions`` on the same database passes clocks, sdc,
  constrained and exceptions, and shift hold is met but for the one endpoint
  that misses in every mode at the fast corner.
* clocks then failed only on the pending row that nothing fails under, which
  was removed.

The remaining misses, from that second run and the whole run, with their
causes (``signoff/pending`` holds them):

=================================== =========================================
Check                               Run P13
=================================== =========================================
setup, func/capture/mbist, slow     -4.508 ns on 4 chain heads (``smp_data``
                                    into SCD, hold delay for shift against the
                                    sample port's 7.5 ns bound)
setup, shift, slow                  -0.788 ns on 32 tck scan-enable pins
hold, fast                          -0.036 ns on 1 endpoint, after the ECO's
                                    reroute
electrical                          23 SRAM input pins over 0.595 ns of slew
                                    at the slow corner (worst 1.473 ns)
routing                             19,244 minimum-area misses (Metal2 to
                                    Metal4), 6 Metal2 spacing misses
drc                                 the same minimum-area misses, 12 width and
                                    spacing markers, 2 density windows
utilization (own)                   50.58% against 53% +/- 2
=================================== =========================================

The minimum-area misses come from the ECO stage, which wrote its database
after its last extraction; extraction drops the router's patches. The stage
now writes first. The density misses are one 800 um window each for Activ and
Metal1, beside the keep-out and on the east side.

The record check failed because cell, core and die area and the excepted
endpoints moved from the figures that run P11 recorded, on purpose (the new
outline and exceptions).

Everything else passed: design, structure, size, placement, grid, antennas,
equivalence, mutants, goals, power (81.3
mW on the workload), LVS, parasitics, corners, IR (0.28% VDD, 0.30% VSS),
macros, bench, coverage, gate simulation, RTL comparison, and the project's
own checks (scan description and scan-enable proof, scan shift through eight
chains of 987 to 989 flops with 8 lockup latches, X check, MBIST on nine
macros with IDCODE 0x10E50001 and status 0x2002, MBIST IR 1.59% and 1.62% at
1.25 times the load, hold buffers 2.32%, keep-out empty). The hand-off views
were built from the final database by ``scripts/handoff.py`` and each read
back (17 views). ``p13/signoff.txt`` is the excerpt of the whole run (every failing item,
the worst paths of each mode), and ``p13/signoff_rerun.txt`` the console of
the two checks run again on the same database.

Against run P11
---------------

============================================ ============= =============
Figure                                       Run P11       Run P13
============================================ ============= =============
worst setup, func slow, sign-off             -0.518 ns     -4.508 ns (4 chain heads); +0.781 ns on every other path
worst hold, fast, sign-off                   -0.162 ns     -0.036 ns
worst hold, shift, sign-off                  -3.362 ns     met
clock slew at typical, worst sink            395 ps        127 ps
core_clk register skew, slow                 1.446 ns      0.775 ns
SRAM output load                             97.9 fF       within 64 fF
tdo pad load                                 10.25 pF      8.25 pF
TopVia2 and TM2.bR markers                   164           1 (TM2.bR)
cell area                                    1.308 mm2     1.239 mm2
utilization                                  55.76%        50.58%
workload power                               90.3 mW       81.3 mW
workload IR drop                             0.35%         0.28% / 0.30%
MBIST IR drop at 1.25x, VDD / VSS            1.59 / 1.64%  1.59 / 1.62%
============================================ ============= =============

Outside the four chain heads the worst func setup path at the slow corner is
``power_shift[0]`` into the squarer's ``write_data[0]`` at +0.781 ns, the same
figure as the ECO stage's own extracted view. In shift the worst hold at the
slow corner is +0.101 ns; at the fast corner the one endpoint above misses in
every mode.
