Run E19: the ECO of commit 1cd525f on run P18's routed database, and its sign-off
================================================================================

Run E19 continues run P18 in a clean clone of commit 1cd525f whose build folder
is a copy of run P18's. Synthesis, floorplan, placement, the clock stage and
routing are run P18's, reused because their inputs have the same content in
both commits (the stages report "inputs unchanged"); the ECO and finishing
stages ran again with the ECO script of commit 1cd525f (``make finish``, 89
minutes at eight threads). The sign-off then ran as ``make -j8 signoff
SIGNOFF_ARGS=--record`` in the same clone, brought forward to commit f72aa20,
which empties the pending list and changes no input of any stage.

Since its first stages were built from commit b9365cc, run E19 is not the
clean-checkout run that a release needs.

.. image:: e19/layout.png

ECO stage
---------

=========================================== =========== =========== ===========
ECO figure                                  first pass  round 1     round 2
                                                        (0.05 ns)   (0.20 ns)
=========================================== =========== =========== ===========
worst setup, slow                           +0.511 ns   +0.470 ns   +0.467 ns
worst hold, fast                            -0.028 ns   +0.033 ns   +0.051 ns
core and clock pins over the flow's limits  51          23          0
nets buffered at their driver by            11          2           0
``repair_slew_pins`` (clock pins)           (2)         (0)         (0)
cells changed                               1,076 added 243         18
=========================================== =========== =========== ===========

Before the ECO, run P18's routed database read +0.379 ns and -0.048 ns. The
loop stopped after round 2 with nothing left over its limits in the flow's
view, one round short of its bound.

Clock tree
----------

From ``scripts/clock_report.py`` on the final database (``e19/clock_report.txt``,
per gate ``e19/clock_gates.txt``), slow corner unless named:

================================ =========== =========== ==========
Figure                           Plan        Run P17     Run E19
================================ =========== =========== ==========
``core_clk`` registers, spread   0.5 ns      1.245 ns    1.329 ns
``core_clk`` ungated registers               0.931 ns    0.490 ns
``smp_clk`` registers, spread    0.35 ns     0.537 ns    0.343 ns
``tck`` registers, spread        0.35 ns     0.136 ns    0.254 ns
worst sink slew, typical corner  150 ps      128 ps      106 ps
================================ =========== =========== ==========

``smp_clk`` and ``tck`` meet the plan's targets; ``core_clk`` misses by more
than in run P17, from the spread between gate groups (2.050 to 3.379 ns).

Sign-off
--------

``make -j8 signoff SIGNOFF_ARGS=--record`` took 65 minutes and ended
**SIGNOFF PASS** (28 passed; not applicable: lock, frozen, rebuilt, levels,
faults, record). The excerpt is ``e19/signoff.txt``, and ``runs/signoff.csv``
is this run's record.

============================================= ================ ==============
Figure (sign-off, run E19)                    Target           Measured
============================================= ================ ==============
workload power, typical corner                at most 61 mW    53.86 mW (44.9 mA at 1.2 V)
setup, slow corner (func, capture, mbist)     met              +0.467 ns
setup, shift                                  met              +2.314 ns
hold, every mode, fast corner                 met              +0.051 ns
die area                                      7.00 to 7.25 mm2 7.086 mm2
clock slew at the sinks, typical              150 ps           105.6 ps
static IR drop, workload                      1.6%             0.222%
utilization of the finished core              53% +/- 2        51.26%
hold buffers                                  under 8%         3.46% (2,554)
MBIST IR drop at 1.25x, VDD / VSS             under 2%         1.49% / 1.50%
scan chains                                   within 2%        987 to 989 cells, 7 lockup latches, 989 shift cycles
mutants caught, all / control                 85% / 70%        86.7% / 85.0%
line and branch coverage                      90%              99.14% / 98.62%
============================================= ================ ==============

The own checks passed: floorplan, scan description, ``check_scan_enable``
(8,019 SCE pins), ``gate_scan`` (8 chains), ``gate_xcheck``, ``gate_mbist``
(9 of 9 macros, IDCODE 0x10E50001), ``ir_mbist`` and the gate tests (10).

Power at the typical corner with the workload's activity, sign-off's groups:

=============== ========== ========== ==========
Group (mW)      Run P15    Run P17    Run E19
=============== ========== ========== ==========
clock network   33.34      19.45      18.09
flip-flops      39.71      27.97      27.95
combinational              6.58       6.41
memories                   1.16       1.16
pads                       0.26       0.24
total           81.18      55.42      53.86
=============== ========== ========== ==========

Internal power is 38.59 mW and switching 15.25 mW.

Decided: commit 1cd525f's ECO closes every item that run P17 failed, on run
P18's placement and tree. A release still needs one ``make signoff`` in a
clean clone with an empty build folder, then ``--release`` and the hand-off.
