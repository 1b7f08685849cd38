Run P19: the gated design from a clean checkout
===============================================

Run P19 is one ``make -j8 signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 773653b, with its build folder empty at the start and an empty ``HOME``.
It is the second attempt at the power goal carried to its end: the flow of run
P18 with the ECO script of commit 1cd525f, from synthesis to the sign-off in
one command. The flow took 158 minutes and the sign-off 64, 222 minutes in
all. It ended **SIGNOFF PASS** (28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record), and every own check passed. Release 1.2 is
built on it (*Release 1.2*).

.. image:: p19/layout.png

Repetition of runs P18 and E19
------------------------------

Every stage repeated the earlier runs. The clock-tree database is the same file
as run P18's, byte for byte. The metrics of global and detailed routing equal
run P18's in every field but the run times, and the ECO stage took the same
steps as run E19's:

=========================================== =========== =========== ===========
ECO figure                                  first pass  round 1     round 2
=========================================== =========== =========== ===========
worst setup, slow                           +0.511 ns   +0.470 ns   +0.467 ns
worst hold, fast                            -0.028 ns   +0.033 ns   +0.051 ns
core and clock pins over the flow's limits  51          23          0
cells changed                               1,076 added 243         18
=========================================== =========== =========== ===========

The sign-off's 124 figures equal run E19's, all but the RTL simulation's run
time (17.2 s against 19.2 s), and the record that the run wrote
(``runs/signoff.csv``) is the same file as run E19's. The clock report, the
gate table and the layout picture equal run E19's too. So run E19's figures are
run P19's, and run P19 is the clean-checkout run that a release needs.

Sign-off
--------

The excerpt is ``p19/signoff.txt``.

============================================= ================ ==============
Figure (sign-off, run P19)                    Target           Measured
============================================= ================ ==============
workload power, typical corner                at most 61 mW    53.86 mW (44.9 mA at 1.2 V)
setup, slow corner (func, capture, mbist)     met              +0.467 ns
setup and recovery, shift                     met              +2.314 ns
hold, every mode, fast corner                 met              +0.051 ns
die area                                      7.00 to 7.25 mm2 7.086 mm2
clock slew at the sinks, typical              150 ps           105.57 ps
static IR drop, workload                      1.6%             0.222%
utilization of the finished core              53% +/- 2        51.26%
hold buffers                                  under 8%         3.46% (2,554)
MBIST IR drop at 1.25x, VDD / VSS             under 2%         1.49% / 1.50%
scan chains                                   within 2%        987 to 989 cells (0.20% apart), 7 lockup latches, 989 shift cycles
mutants caught, all / control                 85% / 70%        86.7% / 85.0%
line and branch coverage                      90%              99.14% / 98.62%
channel throughput                            1,309.44 Msps    1,952.8 Msps
============================================= ================ ==============

The own checks passed: floorplan, scan description, ``check_scan_enable``
(8,019 SCE pins on buffers only), ``gate_scan`` (8 of 8 chains, 3,100 tester
cycles), ``gate_xcheck`` (449 control pins, 113 clock gates among them),
``gate_mbist`` (9 of 9 macros, IDCODE 0x10E50001, status 0x2002), ``ir_mbist``
and the gate tests (10 passed).

The finished core's utilization is 51.26%, inside 53% +/- 2 but under the
53% that the core was sized for, because the clock gates took the enable
multiplexers out of the logic and the core is held at release 1.1's size
(*geneseo-trk plan*, section Floorplan).

Power
-----

Power at the typical corner with the workload's activity, in the sign-off's
groups (``scripts/power_units.py`` on the sign-off's power folder, whose sums
equal the sign-off's figures):

=================================== ========== ==========
Group (mW)                          Run P15    Run P19
=================================== ========== ==========
clock network                       33.34      18.09
flip-flops and latches              39.71      27.95
combinational logic                 6.71       6.41
memories                            1.16       1.16
pad cells                           0.25       0.24
total                               81.18      53.86
internal power                      61.62      38.59
switching power                     19.53      15.25
current from 1.2 V (total / 1.2 V)  67.6 mA    44.9 mA
=================================== ========== ==========

The total is 27.32 mW (33.7%) under run P15's and 7.14 mW under the goal.

Flip-flops by unit. Run P15's figures are its sign-off's instance report read
by unit, enable and plain flops added, as the plan's section Clock gating
ranks them; its lanes count 2,000 flops each, which are the lane's, its memory
wrapper's and its MBIST engine's flops together, and run P19's lanes are
summed the same way. The clock gates are counted with the clock network, not
here.

========================================= ================= =================
Unit (flops)                              Run P15, mW       Run P19, mW
========================================= ================= =================
lane 0                                    10.01 (2,000)     9.67 (2,000)
lane 1                                    9.91 (2,000)      9.59 (1,999)
loop engine                               6.52 (1,265)      1.39 (1,265)
squarer                                   4.16 (730)        3.04 (730)
control registers                         2.37 (435)        0.06 (442)
bank control                              1.94 (364)        0.89 (364)
sample port, pass scheduler,              1.97 (552)        0.93 (569)
register ring
========================================= ================= =================

The loop engine, the control registers and bank control lose most; the lanes
lose little, since their plain pipeline registers were already behind the lane
gates and load in every cycle of a pass. Of the clock network's 18.09 mW,
17.80 mW is in the tree's buffers and inverters and 0.30 mW in the 113 gates.

Clock tree
----------

From ``scripts/clock_report.py`` on the final database (``p19/clock_report.txt``,
per gate ``p19/clock_gates.txt``), slow corner unless named:

================================ =========== =========== ==========
Figure                           Plan        Run P15     Run P19
================================ =========== =========== ==========
``core_clk`` registers, spread   0.5 ns      0.516 ns    1.329 ns
``core_clk`` ungated registers                           0.490 ns
``smp_clk`` registers, spread    0.35 ns     0.450 ns    0.343 ns
``tck`` registers, spread        0.35 ns                 0.254 ns
worst sink slew, typical corner  150 ps      105.64 ps   105.57 ps
================================ =========== =========== ==========

``smp_clk`` and ``tck`` meet the plan's targets. ``core_clk`` misses by the
spread between gate groups (2.050 to 3.379 ns), and stays a listed miss
(*geneseo-trk plan*, section Clock gating).

Hand-off
--------

``make handoff`` on run P19's build wrote and read back all 17 views in
2 minutes (*Release 1.2*, section Hand-off views).

Decided: run P19 meets the power goal and every target of the specification
from a clean checkout, and is released as 1.2.
