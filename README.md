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

![routed layout, run P11](runs/p11/layout.png)

The picture is the routed design of run P11: the bank macros and lane state 0
in the west column, lane state 1 and the loop state on the north edge, the
accumulators at the east edge, the keep-out in the northeast corner and the
pad ring around them, with the signal wiring on Metal5 and the top metals.

## Status

The design is **not signed off**. Run P11 took it from the RTL to a routed GDS
with metal and front-end fill and the seal ring, and ran the whole sign-off
and the project's own checks on it. Routing, antennas, LVS, the grid, power,
IR drop, equivalence, crossings, the constraint checks and the gate-level
simulations pass. Timing, a few electrical limits, clock slew at the typical
corner, DRC in the top power vias and utilization do not; each is listed in `signoff/pending` with its
figure and cause.

| Target | Goal | Measured | Run |
|---|---|---|---|
| channel throughput | at least 1,309.44 Msps | 1,952.8 Msps | bench run `workload` |
| bench, every run | pass | 10 of 10 pass | run P11 sign-off |
| line and branch coverage | 90% | 99.0% and 98.47% | run M4 |
| mutants caught, all / control | 85% / 70% | 90.0% / 85.0% | run M4 |
| setup at the slow corner, routed | met | -0.518 ns in `func`, 56 endpoints | run P11 |
| hold, routed | met | -0.162 ns at the fast corner; -3.36 ns in `shift` (scan enable and scan inputs) | run P11 |
| detailed routing and antennas | clean | no marker, no antenna violation | run P11 |
| DRC, LVS | clean | 164 DRC markers in the top power vias and stripes, density clean; LVS clean | run P11 |
| utilization | 53% +/- 2 | 52% placed, 55.76% routed | run P11 |
| chain lengths | within 2% | 987 to 988 flops, 6 lockup latches | run P11 |
| hold buffers | under 8% of cell area | 3.30% | run P11 |
| accumulator write after a dump | at most 8 cycles | 8 cycles, asserted on every dump | squarer assertion, bench |
| static IR drop on the workload | 1.6% at unit load | 0.35% (4.21 mV) at 90.3 mW | run P11 sign-off |
| static IR drop, nine macros in MBIST at 1.25x | under 2% per rail | 1.59% VDD, 1.64% VSS | run P11, `scripts/ir_mbist.py` |
| scan shift, X check, MBIST and IDCODE on the final netlist | pass | pass | run P11 |
| cell count | about 31,000 (estimate) | 59,659 logic cells at LANES = 2 | run P11 sign-off |

`LANES` is 2, the smallest setting; the design is 1.9 times the
specification's cell estimate, as `doc/plan.rst` explains. The figures come
from the flow at commit 263a031 (run P11); the commits after it change only documents and records.

**RTL freeze.** The RTL is frozen at commit bb0603f. The outline that the 53%
utilization gives for it is a core of 1,905.12 um and a die of 2,631 um square
(run P7). Later RTL changes need a reason from a report, a review or a failing
test; none was made since.

Open items, in order: setup in `func` (-0.518 ns) and hold at the fast corner;
hold of `scan_en` and the scan inputs in `shift`, which the flow does not yet
repair; the SRAM outputs' load and the tdo pad's board load; clock slew at the
typical corner on 26 lane flops; the TopVia2 arrays and TopMetal2 spacing of the power grid (164 DRC markers); utilization after the clock tree and repair;
the mutation survivors listed in run M4. A last repair on the routed database
(an ECO stage) has not been written yet.

## Using it

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-
scripts with OpenROAD and Yosys (with its built-in `read_slang`), Verilator,
Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and the
IHP SG13G2 PDK at `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make -j3 test` | the test command, as CI runs it: model and check tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with the floorplan and scan check, the IR check's failing case and `signoff run --early` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow into `build/flow/`, each stage redone only when its inputs' content changes; `finish` adds fill and the seal ring to the GDS |
| `make -j8 signoff` | the whole flow to GDS, then `signoff run` side by side with the project's own checks (floorplan and hold buffers, MBIST IR drop, scan shift, X check, MBIST and IDCODE in gate-level simulation); the last line lists what failed |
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
| `scripts/` | the floorplan and scan check, the MBIST IR check, the gate-level simulations and the front-end fill |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface, design review, verification and integration notes |
| `runs/` | the table of runs and the record of each deciding run |
