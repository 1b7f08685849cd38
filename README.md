# geneseo-trk

geneseo-trk is a 16-channel L2 codeless carrier and code tracker for a
dual-frequency survey receiver, built as one flat chip with 50 pads in IHP
SG13G2 at 133 MHz. Samples of the L2 front end enter at 81.84 Msps and are
buffered in four sample banks. Two correlator lanes read each bank and serve
the 16 channels in turn: each wipes off the carrier and the local P code in
early, prompt and late arms and integrates each arm over one W-chip interval.
A squarer adds the squared sums into two epoch-buffered accumulators, and a
loop engine closes a half-wavelength carrier loop and an early-minus-late power
code loop once per epoch. The host configures, seeds and reads the channels
through the TAP, which also runs memory self-test.

![routed layout, run P21](runs/p21/layout.png)

The picture is the routed design of run P21: the bank macros and lane state 0
in the west column, lane state 1 and the loop state on the north edge, the
accumulators at the east edge, the keep-out in the northeast corner and the
pad ring around them.

**Release 1.2** is commit 78f97be, built as run P19, and is the signed-off
release. It was signed off as follows: `make -j8 signoff` in a clean clone
(commit 773653b, whose flow and sign-off inputs are those of 78f97be) ended
SIGNOFF PASS (28 passed), and `signoff run --release` on the same database
ended SIGNOFF PASS (29 passed) at commit 773653b and again at commit
78f97be. The release record is `runs/release-1.2.rst`. Release 1.1 (commit
501c669, run P15, `runs/release-1.1.rst`) was signed off before it; release
1.0 (commit ea7fd74, run P14) was not: its `--release` run failed the clocks
check on 9 sinks (`runs/release-1.0.rst`).

## Status

Main holds release 1.2 with one change to its layout: the core ring's VDD and
VSS lines stand 5 um apart, where release 1.2's stood 4 um apart and broke
rule TM2.bR of the layout rules (Known issues). Run P21 built main from a
clean clone and signed it off: SIGNOFF PASS (28 passed), every own check
passed, the new TopMetal2 spacing check among them, with setup +0.299 ns,
hold +0.048 ns and 53.83 mW (`runs/p21.rst`). No release has been made of it;
the figures below are release 1.2's.

Release 1.2, against release 1.1, puts a clock gate
(`clock_gate`, an `sg13g2_slgcp_1` with `scan_en` on SCE) on every register
group of eight bits or more, 113 gates in all, proven equal to release 1.1's
RTL by `make equiv`, and its clock stage hangs the gates on the tree and sizes
the leaves to their loads. Workload power fell from 81.18 mW to **53.86 mW**
at the typical corner, against the goal of 61 mW, with every target of the
specification kept.

The `rtl/` folder of main lacks one file of commit 78f97be, a module that
nothing instantiated. Synthesis gives the same database without it, and run
P20 signed the rebuilt design off again with run P19's figures
(`runs/p20.rst`).

### Release 1.2

Run P19 is one `make -j8 signoff SIGNOFF_ARGS=--record` in a clean clone of
commit 773653b, from an empty build folder and an empty `HOME`, 222 minutes
at eight threads. Its verdict is SIGNOFF PASS: setup and hold are met in all
four modes at every corner, and the clock slew, slew, load, fanout, routing,
DRC (density included), LVS, antenna, grid, IR drop, power and its goal,
crossings, constraint, exception, equivalence, RTL comparison, bench,
coverage, mutation and gate simulation checks pass, as do the project's own
scan, X, MBIST, IR, floorplan and hand-off checks. Its figures equal those of
run E19, which first closed the gated design (`runs/e19.rst`).

| Target | Goal | Measured | Run |
|---|---|---|---|
| workload power at the typical corner | at most 61 mW | 53.86 mW (clock 18.09, flops 27.95, logic 6.41, memories 1.16, pads 0.24), 44.9 mA at 1.2 V | run P19 sign-off |
| channel throughput | at least 1,309.44 Msps | 1,952.8 Msps | bench run `workload`, run P19 sign-off |
| bench, every run | pass | 15 of 15 items pass | run P19 sign-off |
| line and branch coverage | 90% | 99.14% lines, 98.62% branches | run P19 sign-off |
| mutants caught, all / control | 85% / 70% | 86.7% / 85.0%, survivors in run M5 | run P19 sign-off |
| die area (outline) | 7.00 to 7.25 mm2 | 7.086 mm2 (2,662 um square) | run P19 |
| setup at the slow corner, routed | met | +0.467 ns in `func`, `capture` and `mbist`; +2.314 ns in `shift` | run P19 sign-off |
| hold, routed | met | +0.051 ns, every mode | run P19 sign-off |
| clock slew at typical, sinks | 150 ps | 105.57 ps worst, none of 7,927 sinks over | run P19 sign-off |
| detailed routing, antennas, routing rules, DRC | clean | clean | run P19 sign-off |
| LVS | clean | clean | run P19 sign-off |
| SRAM pins: output load, input slew | 64 fF, 0.595 ns | within both | run P19 sign-off |
| utilization of the finished core | 53% +/- 2 | 51.26% (1.204 mm2 cells, 0.716 mm2 macros, 3.746 mm2 core) | run P19, `scripts/check_floorplan.py` |
| chain lengths | within 2% | 987 to 989 scan cells (0.20% apart), 7 lockup latches, 4 head retiming flops | run P19 |
| hold buffers | under 8% of cell area | 3.46% (2,554 buffers) | run P19 |
| accumulator write after a dump | at most 8 cycles | 8 cycles, asserted on every dump | squarer assertion, bench, run P19 sign-off |
| static IR drop on the workload | 1.6% at unit load | 0.222% at 53.86 mW | run P19 sign-off |
| static IR drop, nine macros in MBIST at 1.25x | under 2% per rail | 1.49% VDD, 1.50% VSS | run P19, `scripts/ir_mbist.py` |
| scan load, capture and unload, X check, MBIST and IDCODE on the final netlist | pass | pass (989 shift cycles a load; IDCODE 0x10E50001, status 0x2002) | run P19 |
| scan enable network (proof of the shift-mode exception) | buffers only | 8,019 SCE pins (7,906 scan cells and 113 clock gates), buffers only | run P19, `scripts/check_scan_enable.py` |
| hand-off views | built and read back | 17 views, each read back | run P19, `scripts/handoff.py` |
| cell count | 62,000 planned | 54,446 logic cells at LANES = 2 (59,659 in release 1.1, before the gates replaced the enable multiplexers) | run P19 sign-off |

The finished core's utilization, 51.26%, lies inside 53% +/- 2 but under the
53% that the core was sized for: the gates took the enable multiplexers out
of the logic, and the core is held at release 1.1's size so that the die
stays inside the outline (*geneseo-trk plan*, section Floorplan).

`LANES` is 2, the smallest setting; the planned size of 62,000 cells is the
specification's estimate of 31,000 corrected to what two lanes measure, as
`doc/plan.rst` explains.

**Outline.** The outline is a core of 1,935.36 um and a die of 2,662 um
square, derived in the plan from the routed cells of run P13 (1.44 times the
synthesized logic), and is the same in releases 1.1 and 1.2.

**Open items of release 1.2.** Its sign-off left nothing open. Listed outside
it (and the TM2.bR markers under Known issues):
- the plan's `core_clk` skew target is missed: the registers spread 1.329 ns
  at the slow corner against 0.5 ns, from the spread between gate groups
  (run P19, `runs/p19/clock_report.txt`); `smp_clk` (0.343 ns) and `tck`
  (0.254 ns) meet their 0.35 ns, and setup and hold, which the target
  protects, are met path by path;
- the mutation survivors listed in run M5.

On main (run P21) the `core_clk` registers spread 1.325 ns and the `smp_clk`
registers 0.383 ns, so the plan's 0.35 ns target for `smp_clk` is missed too,
by 0.033 ns; `tck` spreads 0.254 ns (`runs/p21/clock_report.txt`).

**CI** runs `make -j3 test`: the model and check tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with
the floorplan check and the IR check's failing case on a legalized copy and
`signoff run --early`, `make equiv`, and revision 2's model tests and bench on
the patched copies (`make test-rev2`: `signoff run
signoff/geneseo_trk_rev2.toml --only lock,design,bench`). On a clean clone with
an empty `HOME` it took 15 min 0 s (commit 5df7ef0).

The first attempt at the power goal, run P17, ended SIGNOFF FAIL on setup,
clock fanout and one SRAM input slew, and a die of 6.922 mm2 under the
outline (`runs/p17.rst`); run P18 stopped in the ECO on a tool error
(ODB-0269, `runs/p18.rst`); runs E18 and E19 closed the ECO. The RTL was
frozen at commit bb0603f for release 1.1 and changed after it for the clock
gates alone, because of the power figures of run P15 (*geneseo-trk plan*,
section Workload power).

### Revision 2 (in progress, not signed off)

Revision 2 holds each channel's `power_shift` for a whole epoch, so that the
host may change it while channels track, and reads IDCODE `0x20E50001`
(*geneseo-trk interface*, sections Host timing rules and Epoch scale). It is
made as a functional ECO on the routed database of release 1.2's design: release 1.2's RTL,
bench, cases, constraints, flow scripts and sign-off configuration are
unchanged, the RTL, model, bench and self-test manual changes are patches in
`eco/` that `make rev2-sources` applies to copies under `build/rev2`, and the
ECO stage (`make rev2-finish`: `scripts/eco_patch.py`, `flow/rev2_eco.tcl`,
`flow/rev2_route.tcl`, `flow/rev2_repair.tcl`) works on release 1.2's
`6_final.odb`. Its sign-off configuration is `signoff/geneseo_trk_rev2.toml`
with the locked limits, a `[frozen]` table and its own goals; `make signoff`
runs both sign-offs and `make handoff` writes both revisions' views
(revision 2's named `geneseo_trk_rev2`).

Run E20 (`runs/e20.rst`) rebuilt release 1.2 from an empty build folder, whose
sign-off ended SIGNOFF PASS (30 passed, lock compared, record unchanged), and
ran revision 2's ECO to detailed routing, where the router did not converge
(153 markers, shorts with the memories' supply pins). Runs E21 to E26
(`runs/e22.rst`) changed the ECO stage: with TopMetal1 and TopMetal2 blocked
over the memories while its guides are built, the detailed route converges
(0 markers in run E24, 1 in run E25), the new gated clocks are buffered at
their flops, and run E26 repairs on the guides' parasitics before the
detailed route (setup -6.976 to -0.280 ns and core pins over their slew limit
560 to 23 on the guides). Runs E27 and E28 (`runs/e27.rst`) routed that
database clean and ran the three repair rounds on its extracted wires, which
now buffer the patch's gated clocks at their gates and size the patch's cells
with release 1.2's held: setup went from -1.960 to -0.443 ns and hold to
+0.051 ns, but 89 core pins stay over their slew limit, most on nets that
release 1.2's cells drive, and setup stops at about -0.5 ns on paths through
the patch's channel selection whose release 1.2 cells have no room to grow.
Run E28's sign-off (`runs/e27.rst`) also found a scan enable buffer of the
ECO stage that drives its own input, 176 clock buffers under the patch's
clock gates that the frozen clock tree does not allow, a `core_clk` register
spread of 1.544 ns, and register mismatches in the equivalence and RTL
checks. Run E29 (`runs/e29.rst`) mended the loop, gave lane 1's
`part_second_i3[11]`, which release 1.2's synthesis had merged into its
twin, a flop of its own, and placed each new clock gate with its four flops
as a cluster with nothing under the gate. Its sign-off passes structure,
constraints, equivalence, RTL, power, IR drop, the gate-level runs, LVS,
routing and the bench, and fails on setup (-2.626 ns: the repair rounds
swung as each route of resized cells read worse, with the patch's channel
selection spread between the clusters), on 8 of the patch's clock pins over
150 ps at the typical corner, on the split register that its `[frozen]`
table named wrongly, on the `core_clk` spread (1.481 ns) and on the goals.
The patch now splits such a register from its twin with the loads that read
it (436 start cells dead again), which no run here has taken through the
stage. A sign-off of commit 50eb53d from a clean checkout on another machine,
with that patch, failed on setup (-0.600 ns in func, capture and mbist,
`product_address[7]` to `term_shift[4]`, 36 endpoints), clock slew (224.3 ps
on 12 of 8,066 pins at the typical corner, in every mode), the `core_clk` port
skew in shift mode (1.664 ns against 1.2), nets rerouted (5,170 against
3,000) and two record figures, which hold run E29's; these stand in the
pending list with their figures. Since commit 96dd1dd the stage starts from
main's routed database, whose core ring stands 5 um apart (run P21), and it
has not run on it; its own clock check bounds the `core_clk` spread by that
database's 1.3246 ns. Revision 2 is therefore not signed off, and release 1.3
is not made.

| Target (revision 2) | Goal | Measured | Run |
|---|---|---|---|
| bench with the new runs (rescale, reset in mid-epoch, IDCODE) | pass | 16 of 16 items pass | revision 2 function run (`signoff run signoff/geneseo_trk_rev2.toml --only lock,design,bench,coverage,mutants`) |
| line and branch coverage | 90% | 99.14% / 98.62% | same |
| mutants caught, all / control | 85% / 70% | 86.7% / 85.0% (no mutant of the draw fell on the new lines) | same |
| cells added by the ECO | at most 1,500 | **missed** after three attempts: 1,560 (run E20), 1,552 (run E22, scan enable branch buffers), 1,535 (run E24, placement weighted by net) before routing; 1,664 in run E25 with the clock pin buffers, 1,956 in run E26 after the repair on the guides, 1,992 at run E29's sign-off; pending (`signoff/pending`) | runs E20, E22, E24, E25, ECO logs (`runs/e22.rst`, section Goals) |
| cells removed | at most 436 | **534** in run E29, whose patch copied the cones that read the merged register; 436 in run E28 and in the split patch since (probe E29c, not yet through the stage) | runs E28, E29 sign-off |
| cells moved | 0 | 0 | run E29 sign-off |
| nets rerouted | at most 3,000 | **5,667** (run E28: 5,708; the stage routes about 2,950 before the repair rounds, 849 of them neighbouring start nets) | run E29 sign-off |
| detailed routing | clean | 0 markers after each repair round's route; run E29's first route stalled at 22, which its first round's route cleared | runs E27 to E29 |
| chains within 2% | within 2% | 8 chains of 1,005 to 1,006 scan cells | run E29 sign-off, `scripts/check_floorplan.py` |
| timing and slew on extracted wires | met | **not met**: setup -2.626 ns (run E28: -0.443 ns), 2 pins over the kit's slew limit; hold +0.050 ns | run E29 sign-off |
| LVS, antennas, routing | as release 1.2 | pass | run E29 sign-off |
| clock slew at typical, sinks | 150 ps | **242.5 ps**, 8 of 8,066 pins over: the flops of the two widest clusters behind an unbuffered clock gate | run E29 sign-off |
| frozen clock tree (new sinks only) | unchanged but for the new sinks | **fails** on one new register that the table named wrongly (named in full since); run E28's 176 buffers under the new gates are gone | run E29 sign-off |
| equivalence with the synthesized netlist and the RTL | pass | pass: equiv 6 of 6, rtl 6 of 6 | run E29 sign-off |
| scan through every chain, final netlist | pass | pass: 8 of 8 chains | run E29, `scripts/gate_scan.py` |
| MBIST and IDCODE on the final netlist, X check | pass | pass: 9 of 9 macros, IDCODE 0x20E50001 | run E29, `scripts/gate_mbist.py`, `scripts/gate_xcheck.py` |
| `core_clk` register spread at slow | at most the start database's: 1.329 ns (release 1.2, run P19), 1.325 ns on main (run P21) | **1.481 ns** (run E28: 1.544), the new flops about 0.15 ns early | run E29, `scripts/clock_limit.py` |
| DRC (density included) | clean | pass | run E29 sign-off |
| power, static IR drop, gate-level workload | 61 mW, as release 1.2 | pass: 54.54 mW, IR drop and gatesim pass | run E29 sign-off |

### Release 1.1

Run P15 is one `make -j8 signoff SIGNOFF_ARGS=--record` in a clean clone of
commit 68f4539, from an empty build folder, with the clone left unchanged
while it ran. Its verdict is SIGNOFF PASS: setup and hold are met in all four
modes at every corner, and the clock slew, slew, load, fanout, routing, DRC
(density included), LVS, antenna, grid, IR drop, power, crossings, constraint,
exception, equivalence, RTL comparison, bench, coverage, mutation and gate
simulation checks pass, as do the project's own scan, X, MBIST, IR, floorplan
and hand-off checks. Commit 501c669 adds only its sign-off record
(`runs/signoff.csv`) and a paragraph of the plan.

| Target | Goal | Measured | Run |
|---|---|---|---|
| channel throughput | at least 1,309.44 Msps | 1,952.8 Msps | bench run `workload`, run P15 sign-off |
| bench, every run | pass | 15 of 15 items pass | run P15 sign-off |
| line and branch coverage | 90% | 99.0% lines, 98.47% branches | run P15 sign-off |
| mutants caught, all / control | 85% / 70% | 90.0% / 85.0% | run P15 sign-off |
| die area (outline) | 7.00 to 7.25 mm2 | 7.086 mm2 (2,662 um square) | run P15 |
| setup at the slow corner, routed | met | +0.492 ns, every mode | run P15 sign-off |
| hold, routed | met | +0.052 ns, every mode | run P15 sign-off |
| clock slew at typical, sinks | 150 ps | 105.64 ps worst, none of 7,928 sinks over | run P15 sign-off |
| detailed routing, antennas, routing rules, DRC | clean | clean | run P15 sign-off |
| LVS | clean | clean | run P15 sign-off |
| SRAM pins: output load, input slew | 64 fF, 0.595 ns | within both | run P15 sign-off |
| utilization of the finished core | 53% +/- 2 | 52.52% (1.251 mm2 cells, 0.716 mm2 macros, 3.746 mm2 core) | run P15, `scripts/check_floorplan.py` |
| chain lengths | within 2% | 988 to 989 scan cells, 7 lockup latches, 4 head retiming flops | run P15 |
| hold buffers | under 8% of cell area | 2.10% (1,608 buffers) | run P15 |
| accumulator write after a dump | at most 8 cycles | 8 cycles, asserted on every dump | squarer assertion, bench |
| static IR drop on the workload | 1.6% at unit load | 0.29% at 81.2 mW | run P15 sign-off |
| static IR drop, nine macros in MBIST at 1.25x | under 2% per rail | 1.70% VDD, 1.55% VSS | run P15, `scripts/ir_mbist.py` |
| scan load, capture and unload, X check, MBIST and IDCODE on the final netlist | pass | pass (989 shift cycles a load; IDCODE 0x10E50001, status 0x2002) | run P15 |
| scan enable network (proof of the shift-mode exception) | buffers only | 7,909 SCE pins, buffers only | run P15, `scripts/check_scan_enable.py` |
| hand-off views | built and read back | 17 views, each read back | run P15, `scripts/handoff.py` |
| cell count | 62,000 planned | 59,659 logic cells at LANES = 2 | run P15 sign-off |

**Open items of release 1.1.** Its sign-off left nothing open. Listed outside
it:
- the plan's own skew targets are missed: `core_clk` registers spread 0.516 ns
  at the slow corner against 0.5 ns, and `smp_clk` registers 0.450 ns against
  0.35 ns (run P15, `runs/p15/clock_report.txt`); setup and hold, which they
  protect, are met, as are the sign-off's skew limits on the port registers;
- the mutation survivors listed in run M4.

## Known issues

A fault of the layout that the sign-off does not report, and rules that no
check of the project judges:

- **`geneseo_trk:drc:rule/TM2.bR`, releases 1.0, 1.1 and 1.2.** The core
  ring's VDD and VSS lines stood 4 um apart. On the south and north sides they
  are 16 um TopMetal2 lines side by side over the whole side, which rule TM2.bR
  of the SG13G2 layout rules (section 5.25) wants 5 um apart. A check of
  commit 50eb53d's layout (release 1.2's, as runs P19 and P20 built it) on
  another machine found two markers, at (1330.56, 340.88) and
  (1330.56, 2320.24), the middle of each gap (`runs/p21.rst` places them on
  the old ring). Releases 1.0 and 1.1 were built
  with the same ring, and so are revision 2's layouts of runs E20 to E29. Their
  sign-offs passed DRC: the kit's deck runs TM2.bR as a separation between the
  layer and its wide part, which reports a narrow line beside a wide one but
  not two wide lines, and run on two 16 um lines 4 um apart it gives no marker.
  Main spaces the ring 5 um (commit 96dd1dd), and the own check
  `scripts/check_wide_space.py`, a step of both sign-offs, takes both cases;
  it passes on run P21's GDS.
- **Wide-line spacing on Metal1 to Metal5 is not checked for two wide
  lines.** The kit's deck runs M1.e, M1.f, Mn.e and Mn.f in the same way: two
  12 um Metal2 lines 0.5 um apart over 20 um (Mn.f wants 0.6 um) gave no
  marker from its `metaln` table. No check of the project covers that case. A
  probe of the same form as the TopMetal2 check, not committed, found no
  marker of those rules on run P21's GDS (`runs/p21.rst`).
- **The kit's recommended rule Pad.fR** (a metal exit of at least 7 um from a
  pad) has 727 markers in the sign-off's DRC report of run P21, at the inner
  edge of the bond pads, and the `drc` check passes. They were not examined
  further, and release 1.2's report was not read for them.

Revision 2's sign-off misses stand in the pending list (`signoff/pending`).

## Using it

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-
scripts with OpenROAD and Yosys (with its built-in `read_slang`), Verilator,
Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and the
IHP SG13G2 PDK at `$PDK_ROOT`. Before the first build, install pytest into the
`python3` on the path, as CI does (`python3 -m pip install pytest`), and set
`PYTHON_EXE` to a Python that has KLayout's module. `make preflight` lists
every tool, Python module and folder that the flow and the sign-off use and
that is missing, and `make synth` and `make signoff` run it first.

| Command | What it does |
|---|---|
| `make preflight` | checks the tools, the Python modules, `$PDK_ROOT`, `$FLOW_HOME` and KLayout in `$PYTHON_EXE`, and lists what is missing |
| `make equiv` | the equivalence of the RTL with release 1.1 (commit 501c669), each clock gate taken as a load enable on its flops, registers matched by name |
| `make power-estimate` | the workload's power on the clock-tree database (or `POWER_DATABASE=...`) before routing: the locked bench's workload on that netlist, its activity and estimated wires at the typical corner, by group and by unit |
| `make -j3 test` | the test command, as CI runs it: model and check tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan and scan check and the IR check's failing case on a legalized copy, `signoff run --early`, and `make equiv` |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `route`, `eco`, `finish` | the flow into `build/flow/`, each stage redone only when its inputs' content changes; `eco` repairs the routed database on extracted parasitics and routes it again; `finish` adds fill and the seal ring to the GDS |
| `make -j8 signoff` | the whole flow to GDS, then `signoff run` side by side with the project's own checks (floorplan and hold buffers, MBIST IR drop, scan description and scan-enable proof, scan shift, X check, MBIST and IDCODE in gate-level simulation, TopMetal2 wide-line spacing), and the run excerpt in `build/signoff/excerpt.txt`; the last line lists what failed |
| `make rev2-sources` | revision 2's RTL, model, bench and self-test manual: copies under `build/rev2/` with the patches of `eco/` applied |
| `make rev2-synth`, `rev2-patch`, `rev2-eco`, `rev2-detail`, `rev2-route`, `rev2-finish` | revision 2's ECO on main's `6_final.odb` (release 1.2's design, the core ring 5 um apart): the frozen synthesis of the patched RTL, the functional patch (`build/rev2/patch/`), the patch placed, stitched, clocked, repaired and globally routed, then detailed routing (its result kept, so that the rounds can run again alone) and up to three repair rounds on extracted wires, and the finishing steps, into `build/flow/results/ihp-sg13g2/geneseo_trk/rev2/` |
| `make rev2-signoff` | `signoff run signoff/geneseo_trk_rev2.toml` with the own checks on revision 2's final netlist and its `core_clk` spread; `make signoff` runs it after release 1.2's |
| `make rev2-frozen` | writes the `[frozen]` exceptions of `signoff/geneseo_trk_rev2.frozen.toml` again from the patch |
| `make handoff` | the views for chip integration in `build/flow/handoff/` (GDS, netlists, LEF, Liberty, SPEF, SDC per mode, chain and MBIST descriptions), each read back, and revision 2's, named `geneseo_trk_rev2`, in `build/flow/handoff_rev2/` |
| `make picture` | the routed layout as a small PNG for the run records |
| `python3 model/make_cases.py` | regenerates the bench's cases in `tests/cases/` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `geneseo_trk` is the chip with pads, `trk_core` the core |
| `tb/` | the self-checking top-level bench, and the gate-level benches in `tb/gate/` |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases and the failing cases of the project's own checks |
| `constraints/` | one SDC per mode and their shared part |
| `flow/` | ORFS configuration and the project's hooks: pads, floorplan, macros, power grid, scan, repair, routing, checks |
| `scripts/` | the floorplan check, the MBIST IR check, the scan description and scan-enable proof, the gate-level simulations, the front-end fill, the hand-off views, and the run-record tools (clock report, unit picture, sign-off excerpt) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface, memory self-test manual, design review, verification and integration notes |
| `runs/` | the table of runs and the record of each deciding run |
