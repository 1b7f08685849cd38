Runs
====

Stages are synthesis (S), floorplan (F), global and detailed placement (P),
clock tree (C), global route (G), detailed route (R). Slack is the worst at the
slow corner in ``func`` with ideal clocks at placement; TNS, hold and overflow
are left blank where the run did not report them. For the back-end runs a
letter after a figure names the stage it comes from (C clock tree, G global
route), and DRC is the detailed router's count of markers after its last round.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Decided
   * - P1
     - 2026-12-22
     - P
     - -5.811
     -
     -
     -
     -
     - 56,139 cells, 741,924 um2, 54.0%
     - the RTL paths to pipeline, the ABC script comparison, TDO flops off the chains
   * - P2
     - 2026-12-22
     - P
     - -3.212
     -
     -
     -
     -
     - 57,243 cells, 783,745 um2, 55.8%
     - ABC area script kept, pad straps searched over the pad width, TDO off the chains, 35% growth for core sizing
   * - P3
     - 2026-12-22
     - P
     - -3.518
     - -484.3
     -
     -
     -
     - 56,969 cells, 780,666 um2, 52.2%
     - squarer sum stage is the limit; open
   * - P4
     - 2026-12-22
     - P
     - -1.541
     - -264.5
     - 0.000
     -
     -
     - run P3 +0.3% (+0.4% hold buffers)
     - post-placement repair recovers 2 ns; the squarer still limits
   * - F1
     - 2026-12-22
     - bench
     -
     -
     -
     -
     -
     -
     - the seed buffer fault in the RTL as Yosys reads it
   * - M1
     - 2026-12-22
     - bench
     -
     -
     -
     -
     -
     -
     - 25/30 and 12/20 mutants: new tests
   * - M2
     - 2026-12-22
     - bench
     -
     -
     -
     -
     -
     -
     - 28/30 and 17/20 mutants: bars met
   * - P5
     - 2026-12-22
     - P
     - -1.951
     - -287.5
     - 0.000
     -
     -
     - 53% utilization
     - fanout trees, not logic depth, limit the loop-state and snapshot paths
   * - R2
     - 2026-12-22
     - C, G, R
     - -3.744 (G)
     -
     -
     - 0
     - 255 to 555
     - run P5's placement
     - routing markers all along lane state 1; macro blockages for global routing
   * - P6
     - 2026-12-22
     - P
     - -0.527
     - -6.6
     -
     -
     -
     - 57,420 cells
     - buffer chains from placement repair cost 0.13 ns; removed in the flow
   * - P7
     - 2026-12-22
     - S, F, P
     - -0.064
     - -0.306
     - 0.000
     -
     -
     - 59,618 cells, 856,426 um2, 52.3%, core 1,905.12 um, die 2,631 um
     - placed timing goal met
   * - P8
     - 2026-12-22
     - C, G, R
     - -0.24 (C)
     - -2.16 (C)
     - 0.030 (C)
     - 0
     - 367
     - run P7 +2.1% hold buffers, 58% after global route
     - lane state 1 must not be crossed; routing not finished
   * - M3
     - 2026-12-22
     - bench
     -
     -
     -
     -
     -
     -
     - 86.7% and 85.0% of mutants caught, two new survivors open
   * - M4
     - 2026-12-22
     - bench
     -
     -
     -
     -
     -
     -
     - 90.0% and 85.0% caught; survivor 16 caught by case dumps, survivor 14 equivalent
   * - P9
     - 2026-12-22
     - F, P, C, G, R, finish, sign-off
     - -0.065; -1.519 (sign-off)
     -
     - -1.083 (sign-off)
     - 0
     - 0
     - 78,983 cells, 1,368,408 um2, 57.4%
     - lane state 1 on the north edge routes clean; grid, fill, port budgets and clock tree change
   * - P10
     - 2026-12-22
     - F, P, C, G
     - -0.125
     -
     -
     - 42
     -
     -
     - Metal4 straps under 10 um TopMetal2 close Metal5; straps dropped
   * - P11
     - 2026-12-22
     - S to finish, sign-off
     - -0.453; -0.518 (sign-off)
     - -7.1 (sign-off)
     - -0.162; -3.362 in shift (sign-off)
     - 0
     - 0 (router); 164 (sign-off DRC)
     - 78,946 cells, 1,308,048 um2, 55.8%
     - routed, filled GDS signed off in every mode with the misses listed

   * - P12
     - 2026-12-23
     - gplace to ECO, by hand
     - +0.365; +0.184 G; +0.035 extracted, +0.156 after ECO
     - 0 G
     - -3.0 C (chain heads); +0.051 after ECO
     - 0
     - 0 (router)
     - 48% placed, 51% G
     - timing-driven placement at 0.55, clock branches balanced, scan enable delayed at its pad; three faults fixed for P13; no GDS (ECO stopped at its end)
   * - P12b
     - 2026-12-23
     - gplace, detailed placement
     -
     -
     -
     -
     -
     - wirelength 4.472 m against 3.756 m
     - squarer region dropped
   * - P13
     - 2026-12-23
     - S to finish, sign-off (one make signoff, clean clone)
     - +0.348; +0.543 G; -4.508 on 4 chain heads, +0.781 otherwise (sign-off)
     - -16.7 (sign-off, the chain heads)
     - -0.036 at fast (1 endpoint); shift met (sign-off)
     - 0
     - 0 (router); 19,244 min-area (sign-off routing)
     - 1,239,000 um2 cells, 50.58%
     - closing run: clock slew, shift hold, SRAM loads, grid vias closed; chain heads, scan_en into tck, ECO write order, SRAM input slew and utilization open
   * - E13
     - 2026-12-23
     - ECO on run P13's routed database
     - +0.781, +0.759 after a second repair (extracted)
     - 0
     - -0.036, +0.050 after a second repair
     - -
     - 0 (router)
     - -
     - second ECO repair closes hold; SRAM input slew stays (1.06 ns) because repair buffers sit two channels from the pin; memory input buffers at the pins
   * - D14
     - 2026-12-23
     - S to C
     - +0.365 P; +0.450 C
     - -
     - +0.033 C
     - -
     - -
     - 1,935.36 um core
     - retiming flops meet the sample port's bound (+0.45 ns, was -4.508); scan enable tree of 1,132 buffers in 5 levels replaces 1,209 in a string; the tree builder takes placement's buffers out first
   * - P14
     - 2026-12-23
     - S to finish, sign-off (one make signoff, clean clone)
     - +0.365; +0.293 extracted, +0.499 after ECO and sign-off
     - 0 (sign-off)
     - +0.052 (sign-off, every mode)
     - 0
     - 0 (router); 0 (sign-off routing and DRC)
     - 1,251,300 um2 cells, 52.51%
     - closing and release run: setup, hold, SRAM slew, routing, DRC, density and utilization closed; clock slew at 9 sinks (175.72 ps at typical) open
   * - E14
     - 2026-12-23
     - ECO on run P14's routed database
     - +0.453, +0.446 after a second repair (extracted)
     - 0
     - +0.050 after a second repair
     - -
     - 0 (router)
     - -
     - clock slew repair on extracted wires in both ECO rounds: worst sink slew at typical 175.72 to 112 ps (own report, extracted); no finish or sign-off run
   * - P15
     - 2026-12-23
     - S to finish, sign-off (one make signoff, clean clone)
     - +0.365; +0.492 extracted, +0.492 after ECO and sign-off
     - 0 (sign-off)
     - +0.052 (sign-off, every mode)
     - 0
     - 0 (router); 0 (sign-off routing and DRC)
     - 1,251,410 um2 cells, 52.52%
     - clock stage's sink target 0.16 ns and the ECO stage's repair on extracted wires close clock slew (105.64 ps at typical); SIGNOFF PASS, release 1.1
   * - P16
     - 2026-12-23
     - S to P once, then four clock stages (C1 to C4) on that placement; development clone
     - +0.309; +0.41 C (C2, every mode)
     -
     - +0.04 C (C2)
     -
     -
     - 1,824,177 um2 design area at placement, 113 clock gates
     - the clock stage for the gated RTL (leaves sized, then gates hung, bounded balancing); head retiming flops back on the pad's scan_en net; core_clk spread 1.19 ns at C, a listed miss; workload power estimate 50.05 mW at C (release 1.1's RTL: 75.55 mW)
   * - P17
     - 2026-12-24
     - S to finish, sign-off (one make signoff, clean clone)
     - +0.309; +0.102 extracted, -0.181 after ECO and sign-off
     - -0.98 (sign-off)
     - +0.030 (sign-off, every mode)
     - 0
     - 0 (router); 0 (sign-off routing and DRC)
     - 1,202,200 um2 cells, 52.84% of a 6.922 mm2 die
     - first attempt at the power goal: 55.42 mW on the workload against 81.18 (goal 61); SIGNOFF FAIL on setup at the slow corner, fanout of 7 clock buffers, one SRAM input slew and the die area; fixes in main for the next attempt
   * - M5
     - 2026-12-24
     - mutation check of the gated RTL (runs P16 and P17)
     -
     -
     -
     -
     -
     -
     - 86.7% and 85.0% caught; survivors 1, 7, 12, 15, 95, 103 and 108 with their reasons
   * - E18
     - 2026-12-24
     - ECO of commit b9365cc on run P17's routed database, four threads
     - -0.337, -0.181, +0.197, +0.374 over the first pass and three rounds (extracted)
     - 0 after round 2
     - -0.124, +0.030, +0.050, +0.051
     - -
     - 0 (router)
     - -
     - the rising setup margin closes setup on run P17's database; 4 pins stay over their slew limit after three rounds (bank 2's A_DIN[6] at 0.61 ns), since repair_design does not read the extracted wires
   * - P18
     - 2026-12-24
     - S to ECO (one make signoff, clean clone of b9365cc); stopped in the ECO's third round
     - +0.22 G; +0.379 extracted, +0.323 after two ECO rounds
     - 0 after the ECO's first pass
     - -0.048 extracted, +0.051 after two ECO rounds
     - 0
     - 0 (router)
     - die held at release 1.1's 7.086 mm2; 51% at G
     - second attempt at the power goal; ODB-0269 in global routing's congestion report (a freed file name) stopped the ECO, so no sign-off; 19 pins over their slew limit stay after two rounds; no clock net over eight loads from the tree
   * - E19
     - 2026-12-24
     - ECO and finish of commit 1cd525f on run P18's routed database (stages before reused, inputs unchanged), sign-off
     - +0.511, +0.470, +0.467 over the first pass and two rounds; +0.467 sign-off
     - 0 (sign-off)
     - +0.051 (sign-off, every mode)
     - 0
     - 0 (router); 0 (sign-off routing and DRC)
     - 1,204,174 um2 cells, 51.26% of a 7.086 mm2 die
     - SIGNOFF PASS (28 passed) at 53.86 mW against 81.18 (goal 61); repair of slew pins on extracted wires closes electrical; core_clk spread 1.329 ns against the plan's 0.5 (listed miss), smp_clk 0.343 ns meets 0.35; not a clean-checkout run, so no release
   * - P19
     - 2026-12-24
     - S to sign-off (one make signoff, clean clone of 773653b, empty build and HOME), then signoff run --release and make handoff
     - +0.511, +0.470, +0.467 over the ECO's first pass and two rounds; +0.467 sign-off
     - 0 (sign-off)
     - +0.051 (sign-off, every mode)
     - 0
     - 0 (router); 0 (sign-off routing and DRC)
     - 1,204,174 um2 cells, 51.26% of a 7.086 mm2 die
     - SIGNOFF PASS (28 passed) and --release SIGNOFF PASS (29 passed) at 53.86 mW against 81.18 (goal 61); every figure equals run E19's; 17 hand-off views read back; released as 1.2
   * - E20
     - 2026-12-25
     - release 1.2 rebuilt (S to finish, empty build folder) and signed off; revision 2's ECO (commit d486d84) on its routed database through detailed route
     - -4.150 before repair and at the margin after it (placement estimates)
     - -
     - -0.865 before repair, -0.032 after it (placement estimates)
     - -
     - 153 after 21 passes (131 shorts with VDD and VSS on Metal4 and Metal5 inside the accumulator memories); 60 antenna nets
     - 1,560 cells added (goal 1,500), 436 removed, none moved
     - release 1.2 rebuilt: SIGNOFF PASS (30 passed, lock compared, record unchanged); revision 2 not signed off, stopped in the antenna round; via stacks at the memories' edges; Metal4 and Metal5 blockages round the memories (commit d795dc4) tried in run E21
   * - E21
     - 2026-12-25
     - revision 2's ECO of commit d795dc4 on the same database, to global route
     - as run E20
     - -
     - as run E20
     - -
     - -
     - 1,560 cells added, as run E20
     - stopped after 27 minutes in the incremental global route (about 6 in run E20), with no output; the 10 um margins likely close the 21 um channels between the west memories on Metal4 and Metal5 (not measured); the margin needs a narrower form
   * - E22
     - 2026-12-25
     - revision 2's ECO (Metal4 and Metal5 blocked over the memories' gcells, scan enable branch buffers) to global route
     - -4.150 before repair (placement estimates)
     - -
     - -1.219 before repair (placement estimates)
     - not reported (stopped)
     - -
     - 1,552 cells added before routing
     - the incremental global route went on in rounds (five in 24 minutes) and was stopped; blockages that take capacity next to release 1.2's wires do not serve; E22b and E22c (placement by net weight, buffers by net) measured one step each (``runs/e22.rst``)
   * - E23
     - 2026-12-25
     - revision 2's ECO with the routed nets on Metal2 to Metal5, to global route
     - -4.126 before repair (placement estimates)
     - -
     - -0.679 before repair (placement estimates)
     - not reported (crashed)
     - -
     - 1,535 cells added before routing
     - the global router stopped on an assertion (``removeWireUsage``); E23d measured 158 routed nets over a memory with every layer open
   * - E24
     - 2026-12-25
     - revision 2's ECO of commit 28b8e60 (TopMetal1 and TopMetal2 blocked over the memories) through detailed route, extraction and one repair round
     - -5.546 (extracted, after route)
     - -83.782
     - -2.307 (extracted, after route)
     - 0 (G)
     - 0 after 5 passes, 0 after each of two antenna rounds
     - 1,535 cells added before routing, 274 diodes
     - the route converges with the top metals blocked over the memories; new gated clock nets up to 5.21 ns of slew and 970 core pins over their slew limit on the extracted wires; stopped in the first repair round for a change to the new clock nets (run E25)
   * - E25
     - 2026-12-25
     - revision 2's ECO of commit 24dfd05 (new clock gates among their flops, buffers at slow new clock pins) through detailed route, extraction and one repair round
     - -13.588 (extracted, after route)
     - -121.357
     - -1.176 (extracted, after route)
     - 0 (G)
     - 1 after 15 passes (a TopMetal1 spacing with VDD), the same after each antenna round
     - 1,664 cells added before routing, 59 diodes
     - the new clock pins closed (4 over 0.19 ns against 136); 970 core pins over their slew limit, led by the patch's gates, since repair before the route works on straight-wire estimates; stopped in the first repair round; run E26 repairs on the guides' parasitics
   * - E26
     - 2026-12-25
     - revision 2's ECO of commit 90684fd (repair on the guides' parasitics before the detailed route) into detailed route
     - -0.280 on the guides (-6.976 before their repair)
     - -
     - -0.543 on the guides
     - 2 (G, after the repairs)
     - 0 after 17 passes; 1,783 after the first pass of the route after 58 antenna diodes (not finished)
     - 1,956 cells added before routing
     - repair on the guides closes most of setup and slew before the route (23 core slew pins against 560); the route falls more slowly than run E25's and ends clean; stopped by the session's stop in the antenna round's route
   * - E27
     - 2026-12-25
     - revision 2's ECO of run E26 (commit f227ef2, ECO stage reused) through detailed route, antenna rounds, extraction and one repair round
     - -1.960 (extracted, after route)
     - -34.313
     - -0.063 (extracted, after route)
     - 2 (G, run E26)
     - 0 after 17 passes, 0 after each of two antenna rounds (59 diodes)
     - 1,956 cells added before routing
     - the route repeats run E26's exactly and ends clean; on extracted wires 299 core slew pins, led by the patch's gated clocks (1.47 ns at their sink buffers), and a setup miss on the patch's channel selection; the repair round undid 105 of its 125 resized cells; stopped for run E28
   * - E28
     - 2026-12-25
     - revision 2's repair rounds of commit 1772b03 (gated clock buffers at the gates, setup repair with release 1.2's cells held) from run E27's first route, three rounds
     - -0.443 (extracted, after round 3)
     - -10.455
     - +0.051 (extracted, after round 3)
     - -
     - 0 after each round's route (30 more diodes)
     - 343 cells added or resized by the rounds
     - setup -1.960 to -0.443 ns and hold met, but setup stops at about -0.5 ns on paths whose release 1.2 cells would have to grow (16 of 19 have no room where they stand, E28b and E28c); 89 core pins stay over the flow's 0.75 ns slew target, most on nets driven by release 1.2's cells, whose resizing is undone; its sign-off (SIGNOFF FAIL) fails on setup, the frozen clock tree (176 buffers under the new gates), a scan enable loop of the ECO stage (fixed since; power, IR and gatesim did not build on it), nets rerouted (5,708 against 3,000) and register mismatches in equiv and rtl, while LVS, DRC, antenna, routing, electrical and clocks pass
   * - E29
     - 2026-12-25
     - revision 2's ECO of commit 0dec509 (clock gates placed in clusters with their flops and nothing under them, the scan enable loop mended, lane 1's merged ``part_second_i3[11]`` given its own flop), first route and three repair rounds, finish and sign-off
     - -2.626 (extracted, after round 3)
     - -12.949
     - +0.050 (extracted, after round 3)
     - -
     - 22 after the first route and its antenna round, 0 after each round's route
     - 1,164 cells of the patch
     - the clusters clear the frozen clock tree but for one register named wrongly in the table, and the loop's fix and the register's flop clear structure, constraints, equivalence, RTL, power, IR and the gate-level runs; the rounds swing (-2.069, -3.031, -1.216, -2.626 ns) as each route of the resized cells reads worse on extracted wires, the channel selection now spread between clusters that stand where wide free rows were found; 8 clock pins over 150 ps at the typical corner; SIGNOFF FAIL (``runs/e29.rst``)
   * - P20
     - 2026-12-26
     - S with and without ``rtl/signed_square.sv`` (commits 9a3f925 and 6841292), then release 1.2 to sign-off from that synthesis (make finish, make -j4 signoff-excerpt, lock compared)
     - +0.467 sign-off
     - 0 (sign-off)
     - +0.051 (sign-off, every mode)
     - 0
     - 0 (router); 0 (sign-off routing and DRC)
     - 1,204,174 um2 cells, 51.26% of a 7.086 mm2 die
     - the unused module's removal leaves the synthesized database byte-equal; SIGNOFF PASS (30 passed, record 16 of 16), excerpt equal to run P19's; release 1.2 stands for the tree without the file (``runs/p20.rst``)
   * - P21
     - 2026-12-27
     - release 1.2 with the core ring's VDD and VSS lines 5 um apart (commit 96dd1dd), S to sign-off in a clean clone (make -j8 signoff-excerpt SIGNOFF_ARGS=--record)
     - +0.299 sign-off
     - 0 (sign-off)
     - +0.048 (sign-off, every mode)
     - 0
     - 0 (router); 0 (sign-off routing and DRC); TM2.bR 0 by the own check (release 1.2 had 2 markers)
     - 1,204,495 um2 cells, 51.27% of a 7.086 mm2 die
     - the 5 um ring clears TM2.bR; the routing near the pads changes with it, and the ECO closes at +0.299 ns setup and +0.048 ns hold; SIGNOFF PASS (28 passed), every own check passes, lock compared in the checkout; ``smp_clk`` registers spread 0.383 ns against the plan's 0.35 (``runs/p21.rst``)
