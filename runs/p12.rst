Run P12: timing-driven placement, balanced clock branches, scan enable delayed at its pad
=========================================================================================

Run P12 tried the closure changes on the 1,965.60 um core, in a build folder of
its own. Its stages were run by hand from the Makefile's recipes (``run-gplace``
onwards), since the flow changed under it: commits 5881fe5 to 3e7a90c. Three
faults found here were fixed before run P13 and are named below. Four threads
for placement, eight after it.

Placement
---------

Timing-driven global placement at a density of 0.55 took 386 s (run P11, 0.45
without timing, took about the same). The unit picture shows the squarer
against the accumulators, lane 0 by the banks and lane state 0, lane 1 in two
parts north and south of the centre, and the loop engine under the loop state.

============================================ ============ ============
Figure                                       Run P11      Run P12
============================================ ============ ============
wirelength after detailed placement          4.220 m      3.756 m
worst setup at placement (flow, ideal)       -0.453 ns    +0.365 ns
design area at placement                     52%          48%
============================================ ============ ============

The mode checks after placement first failed on 960 supply pins: the 480
buffers at the SRAM outputs were held (dont_touch) before ``global_connect``,
which passes over held cells. The supplies were joined by a script on
``3_place.odb`` and the checks passed; the flow now joins them first (commit
710f61c).

Clock tree
----------

On this placement the tree builder gave the free registers a median arrival
of 2.89 ns and the two lane branches 3.42 and 3.50 ns at the slow corner.
Seven buffers at the free registers' root, and one ahead of lane 0's gate,
brought the three medians to 3.48 to 3.50 ns. Two SRAM clock pins ended 283
and 305 um from the leaf they were hung on, since the leaves near a macro are
full; each pin now gets its own leaf buffer (commit 3e7a90c). Eight delay
cells at the ``scan_en`` pad took its worst hold from -3.15 to +0.30 ns.

Hold repair after the tree stopped at -2.95 ns on the loop state's first chain
flop: ``smp_data[7]`` feeds it straight from its pad, and under the sample
port's 5.5 ns input budget the path had no setup room for delay. The flow's
constraints now time the setup of the scan inputs in shift only (commit
3e7a90c).

The clock report of the routed database (placement parasitics) gave 0.576 ns
of skew over the ``core_clk`` registers at the slow corner and 0.446 ns of
clock slew at the typical corner on ``g_bank[1].u_mbist.a_addr[5]``. 49 sinks
were over 150 ps, on leaves and branch nets whose sinks stood up to 600 um
apart; the flow now puts a buffer beside each sink over 0.19 ns at the slow
corner (commit 3e7a90c).

Routing
-------

Global routing ended with no overflow (35.4% of Metal2, 31.7% of Metal3),
with setup at +0.184 ns in the flow's view. Detailed routing took 29 minutes
and ended with no marker; two antenna passes added 62 and then 2 diodes::

    violations by round: 17677 4200 3446 38 1 0
    antenna: 62 diodes;  563 165 212 7 0
    antenna: 2 diodes;   70 4 3 0;  check_antennas: 0

Post-route repair
-----------------

The ECO stage extracted the routed database with the kit's rules and read it
at 1.12 and 0.88 times the nominal capacitance, as the sign-off does. On run
P11's database this view gave exactly the sign-off's figures (-0.518 ns setup,
-0.162 ns hold, TNS -7.114 ns). On run P12 it read +0.035 ns of setup and
-2.722 ns of hold (the chain heads above). Repair resized 82 cells and added
45 buffers for 160 slew misses, resized one cell for setup (+0.156 ns after
it) and added 105 hold buffers (+0.051 ns, the margin). All 76,766 signal nets
were then routed again, with antennas repaired in three detailed-routing
rounds (184, then 4, then 0 nets).

The stage stopped after the fillers, on ``global_connect``
(``invalid command name "}"``), and wrote no database, so run P12 has no GDS
and no sign-off. The join moved before routing (commit dcf3408). The
extraction also warned that net nodes named like cells could not be found:
the inserted buffers' nets took their cells' names (commit f4f1ec3).

Not run: finishing, the sign-off and the project's own checks.
