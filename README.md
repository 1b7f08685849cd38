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

![placed layout, run P7](runs/p7/layout.png)

The picture is the placed design of run P7: the bank and lane-state macros in
the west column, the accumulators at the east edge, the loop state in the
northwest, the keep-out in the northeast corner and the pad ring around them.

## Status

The design is **not signed off**. The RTL, its reference model and bench, the
constraints of the four modes and the flow through placement meet their
goals: placed worst setup slack at the slow corner is -0.064 ns against the
goal of -0.38 ns (run P7). The clock trees and global routing of that
placement are built (run P8), but detailed routing leaves 367 markers along
lane state 1, the top macro of the west column, so there is no GDS and no
whole sign-off run yet. Every check that waits for them is listed in
`signoff/pending`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| channel throughput | at least 1,309.44 Msps | 1,952.8 Msps | bench run `workload` |
| bench, every run | pass | 10 of 10 pass | run M3 |
| line and branch coverage | 90% | passed | run M3 |
| mutants caught, all / control | 85% / 70% | 86.7% / 85.0% | run M3 |
| setup at the slow corner, placed | no worse than -0.38 ns | -0.064 ns, TNS -0.306 ns | run P7 |
| setup after the clock tree | met | -0.24 ns (flow's view) | run P8 |
| utilization | 53% | 52.3% after placement | run P7 |
| chain lengths | within 2% | 987 to 988 flops, 9 lockup latches | run P7 |
| hold buffers | under 8% of cell area | 0.57% placed; 2,648 more (+2.1%) after the clock tree | runs P7, P8 |
| accumulator write after a dump | at most 8 cycles | 8 cycles, asserted on every dump | squarer assertion, bench |
| static IR drop, nine macros in MBIST at 1.25x | under 2% per rail | 0.93% VDD, 0.97% VSS on the placed database | run P7, `scripts/ir_mbist.py` |
| detailed routing | no marker | 367 markers after 20 rounds | run P8 |
| setup and hold in all four modes, routed | met | not run | |
| DRC, LVS, antennas, power | clean | not run | |
| scan shift, X check, MBIST and IDCODE on the final netlist | pass | not run (pass on run P5's placed and clock-tree netlists) | |
| cell count | about 31,000 (estimate) | 59,618 logic cells at LANES = 2 | run P7 |

`LANES` is 2, the smallest setting; the design is 1.9 times the
specification's cell estimate, as `doc/plan.rst` explains. The figures come
from the RTL and flow at commit bb0603f (runs P7 and P8; the flow's later
commits change only routing and finishing).

**RTL freeze.** The RTL is frozen at commit bb0603f. The outline that the 53%
utilization gives for it is a core of 1,905.12 um and a die of 2,631 um square
(run P7). Later RTL changes need a reason from a report, a review or a failing
test.

Open items, in order: the floorplan around lane state 1, whose crossing nets
leave the detailed-routing markers (runs R2 and P8); the finishing stage (fill,
seal ring, GDS) and the whole sign-off in the four modes; the gate-level and
IR scripts on the final netlist; two new mutation survivors (run M3); the
flow's metal fill inside the northeast keep-out.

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
