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

![routed layout, run P13](runs/p13/layout.png)

The picture is the routed design of run P13: the bank macros and lane state 0
in the west column, lane state 1 and the loop state on the north edge, the
accumulators at the east edge, the keep-out in the northeast corner and the
pad ring around them.

## Status

The design is **not signed off**. Run P13 is one `make -j8 signoff` in a clean
clone, from an empty build folder, at commit 841d864 (its ECO script at
dcf3408); its sign-off read the constraints and sign-off configuration of the
later commits named in `runs/p13.rst`, which change only the shift-mode hold
exception and a chain-end entry, never the flow's own constraints. It took the
design from the RTL to a routed, filled GDS with the seal ring, and ran the
whole sign-off and the project's own checks. Routing by the router's own count, antennas, LVS, the
grid, power, IR drop, parasitics, corners, macros, the constraint and
exception checks, clock slew and skew at the ports, crossings (with the
chain-end entry corrected), the bench, coverage, the RTL comparison, gate
simulation and the project's own scan, X, MBIST, IR and hand-off checks pass.
Setup and hold on three small groups of paths, the slew at 23 SRAM input pins,
the routing and DRC rules for minimum area, and utilization do not.

| Target | Goal | Measured | Run |
|---|---|---|---|
| channel throughput | at least 1,309.44 Msps | 1,952.8 Msps | bench run `workload` |
| bench, every run | pass | 15 of 15 items pass | run P13 sign-off |
| line and branch coverage | 90% | pass | run P13 sign-off (figures in run M4) |
| mutants caught, all / control | 85% / 70% | 90.0% / 85.0% | run M4 |
| die area (outline) | 7.00 to 7.25 mm2 | 7.247 mm2 (2,692 um square) | run P13 |
| setup at the slow corner, routed | met | -4.508 ns on 4 chain heads in `func`, `capture`, `mbist`; -0.788 ns on 32 tck scan-enable pins in `shift`; every other path met | run P13 sign-off |
| hold, routed | met | -0.036 ns at the fast corner on 1 endpoint, in every mode; every other path met, `shift` included (with the constraints of commit 0848cba) | run P13 sign-off |
| clock slew at typical, sinks | 150 ps | 127 ps worst | run P13 sign-off and `scripts/clock_report.py` |
| detailed routing and antennas | clean | no marker, no antenna violation | run P13 |
| LVS | clean | clean | run P13 sign-off |
| routing rules, DRC | clean | 19,244 minimum-area misses and 6 Metal2 spacing misses (the ECO stage dropped the router's patches); DRC as `runs/p13.rst` gives | run P13 sign-off |
| SRAM pins: output load, input slew | 64 fF, 0.595 ns | outputs within 64 fF; 23 input pins over, worst 1.473 ns | run P13 sign-off |
| utilization of the finished core | 53% +/- 2 | 50.58% (1.239 mm2 cells, 0.716 mm2 macros, 3.864 mm2 core) | run P13, `scripts/check_floorplan.py` |
| chain lengths | within 2% | 987 to 989 flops, 8 lockup latches | run P13 |
| hold buffers | under 8% of cell area | 2.32% (1,763 buffers) | run P13 |
| accumulator write after a dump | at most 8 cycles | 8 cycles, asserted on every dump | squarer assertion, bench |
| static IR drop on the workload | 1.6% at unit load | 0.28% VDD, 0.30% VSS at 81.3 mW | run P13 sign-off |
| static IR drop, nine macros in MBIST at 1.25x | under 2% per rail | 1.59% VDD, 1.62% VSS | run P13, `scripts/ir_mbist.py` |
| scan shift, X check, MBIST and IDCODE on the final netlist | pass | pass (IDCODE 0x10E50001, status 0x2002) | run P13 |
| scan enable network (proof of the shift-mode exception) | buffers only | 7,905 SCE pins, buffers only | run P13, `scripts/check_scan_enable.py` |
| hand-off views | built and read back | 17 views, each read back | run P13, `scripts/handoff.py` |
| cell count | 62,000 planned | 59,659 logic cells at LANES = 2 | run P13 sign-off |

`LANES` is 2, the smallest setting; the planned size of 62,000 cells is the
specification's estimate of 31,000 corrected to what two lanes measure, as
`doc/plan.rst` explains.

**RTL freeze.** The RTL is frozen at commit bb0603f and was not changed. The
outline is a core of 1,965.60 um and a die of 2,692 um square, derived in the
plan from the routed cells of run P11 (1.52 times the synthesized logic).

**Open items** (each in `signoff/pending` with its figure and cause):
- the 4 chain heads fed straight from `smp_data`: their hold delay for shift
  breaks the sample port's 7.5 ns bound in the functional modes (a head
  lockup latch, or taking the scan inputs at the falling edge of the shift
  clock, removes the delay);
- the `scan_en` delay at its pad, sized for `core_clk`, misses setup into the
  tck scan-enable pins in shift by 0.788 ns;
- one hold miss of 0.036 ns left by the ECO stage's reroute;
- slew at 23 SRAM input pins after the ECO stage's reroute;
- the minimum-area misses from the ECO stage's write order (fixed in the stage,
  not yet run), and the DRC that follows from them;
- utilization at 50.58%, from a core sized with run P11's growth; the next core
  step down gives about 52%;
- the sign-off record (`runs/signoff.csv`) still holds run P11's figures, which
  the new outline moved; it is taken again with the next full sign-off;
- the mutation survivors listed in run M4;
- release 1.0 has not been made: it waits for a signed-off design.

**CI** runs `make -j3 test`: the model and check tests, `signoff run --only
lock,design,bench,coverage,mutants`, and the flow through global placement
with the floorplan check and the IR check's failing case on a legalized copy
and `signoff run --early`. On a clean clone it took 14 min 29 s (commit
233b120), while a sign-off run shared the machine.

## Using it

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-
scripts with OpenROAD and Yosys (with its built-in `read_slang`), Verilator,
Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and the
IHP SG13G2 PDK at `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make -j3 test` | the test command, as CI runs it: model and check tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan and scan check and the IR check's failing case on a legalized copy, and `signoff run --early` |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `route`, `eco`, `finish` | the flow into `build/flow/`, each stage redone only when its inputs' content changes; `eco` repairs the routed database on extracted parasitics and routes it again; `finish` adds fill and the seal ring to the GDS |
| `make -j8 signoff` | the whole flow to GDS, then `signoff run` side by side with the project's own checks (floorplan and hold buffers, MBIST IR drop, scan description and scan-enable proof, scan shift, X check, MBIST and IDCODE in gate-level simulation), and the run excerpt in `build/signoff/excerpt.txt`; the last line lists what failed |
| `make handoff` | the views for chip integration in `build/flow/handoff/` (GDS, netlists, LEF, Liberty, SPEF, SDC per mode, chain and MBIST descriptions), each read back |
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
