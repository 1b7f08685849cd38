Run P11: grid without Metal4 straps, buf_8 clock tree, pin-referenced ports, denser fill
========================================================================================

Run P11 is the flow of commit 263a031 from synthesis to the GDS, in a build
folder of its own, at four threads for placement and eight after it. The grid
has 10 um TopMetal2 stripes and no Metal4 straps (run P10), the clock tree is
built from ``sg13g2_buf_8``, the pad ports are timed against their clock pins
from the clock tree on, and the front-end fill puts metal over the standard
cells. The constraints and fill changed while the run was in placement and
detailed routing, before the stages that read them. The recipes of
``make signoff`` were then run by hand on that folder, since its stage stamps
predate those changes, and the sign-off run added ``--record``, which wrote
``runs/signoff.csv``. Its lines are in ``p11/signoff.txt``.

.. image:: p11/layout.png

Placement took about 30 minutes, the clock tree 3, global routing 7 (no overflow,
after 12 extra rounds), detailed routing 24 and finishing 10. Detailed routing
reached no marker after seven rounds, and two antenna passes (28 violations
and 49 diodes, then 1 and 2) each routed again to none::

    violations by round: 18938 3844 3075 36 4 4 0
    antenna: 28 violations, 49 diodes;  601 170 128 26 0
    antenna: 1 violation, 2 diodes;     124 0;  check_antennas: 0

========================================== ============= =============
Figure                                     Run P9        Run P11
========================================== ============= =============
placed worst setup (func, ideal clocks)    -0.065 ns     -0.453 ns
global route worst setup (flow's view)     -1.827 ns     0.000 ns
sign-off worst setup, func slow            -1.519 ns     -0.518 ns
sign-off worst hold, func fast             -0.059 ns     -0.162 ns
sign-off worst hold, shift slow            -1.083 ns     -3.362 ns
cell area                                  1.368 mm2     1.308 mm2
utilization                                57.42%        55.76%
workload power                             117.2 mW      90.3 mW
clock power                                68.3 mW       41.6 mW
workload IR drop                           0.49%         0.35%
MBIST IR drop at 1.25x, VDD / VSS          2.03 / 2.16%  1.59 / 1.64%
DRC markers                                58            164
worst clock slew, typical                  721.7 ps      395.4 ps
========================================== ============= =============

Sign-off passes lock, design, bench, coverage, mutants and goals, and every
item that was pending for want of a routed design: size, structure, crossings,
equivalence with the synthesized netlist, the RTL comparison, placement,
macros, grid, routing, antennas, power, IR drop, LVS, corners, parasitics, the
constraint checks (sdc, constrained, exceptions), the gate-level simulation and
the record. Four checks stay open:

* slack: setup -0.518 ns at the slow corner in ``func``, ``capture`` and
  ``mbist``, on 56 endpoints (the squarer's queue into ``issue_q``, the sample
  port's valid into the epoch count, a lane's carrier adder). Hold misses by
  0.162 ns on 29 endpoints at the fast corner, most into scan inputs. In
  ``shift``, hold misses by up to 3.36 ns on 5,584 endpoints: ``scan_en`` into
  5,238 SCE pins and ``smp_data`` into the chain heads, now timed against the
  clock pin with 3.3 ns of core clock latency behind it, which the flow leaves
  unrepaired because its own constraints hold ``scan_en`` untimed, and 341 D
  pins on the crossings, which ``shift`` times with the clocks in phase.
* electrical: the ``tdo`` pad's pin carries 10.25 pF, the board's 10 pF and the
  bond-pad wiring, where its tables end at 10 pF; SRAM data outputs drive up
  to 97.9 fF against 64 fF; accumulator 0's ``B_DIN`` pins see 0.777 ns of slew
  against 0.595 ns.
* clocks: 26 lane flops see up to 395 ps of clock slew at the typical corner.
* drc: 164 markers, all in the grid's top layers. TopVia2 arrays of the wrong
  cut width and spacing (80 each) stand where a 10 um TopMetal2 stripe meets
  the west core ring near y 1,900 um, and 4 places break the 5 um spacing of
  wide parallel TopMetal2 at the 3 um gap between a VDD and a VSS stripe. The
  density rules, which failed in run P9, pass.

The project's own checks: the scan shift through all eight chains, the X
check, MBIST on all nine macros with the IDCODE read, the gate-level tests and
the MBIST IR drop (1.59% on VDD, 1.64% on VSS at 1.25 times the load) pass.
The floorplan check passes everything but utilization, 55.76% against
53% +/- 2: the hold buffers are 3.30% of the cell area, the keep-out is empty
(38,922 fill shapes were taken out of it), and the chains hold 987 to 988
flops with 6 lockup latches.

The worst setup path (``p11/worst_paths.txt``) runs from the squarer's
``queued[2]`` through five gates and then twelve wire buffers in a row into
``issue_q[25]``: the two registers stand far apart, and the cost is the wire,
not the logic. The worst hold paths are a lane register into a scan input of
``bank_ctrl`` at the fast corner and ``smp_data`` into a chain head in
``shift``.

Not done in this run: a repair stage on the routed database for the setup,
hold, load and slew misses, and the fix of the TopVia2 arrays at the ring.
