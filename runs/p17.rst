Run P17: the gated design to sign-off, first attempt
====================================================

Run P17 is one ``make -j8 signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 637c1a5, with its build folder empty at the start and an empty ``HOME``.
The clone was not changed while the run went on. Four threads for placement,
eight after it, four for the sign-off. The flow took 2 hours 2 minutes and the
sign-off 1 hour 35 minutes, the last 20 minutes beside a development ECO run
that was then stopped. It is the first of the attempts at the power goal of
61 mW. Its verdict is **SIGNOFF FAIL** (25 passed; failed: slack, electrical,
goals): the power goal is met at 55.42 mW, and setup at the slow corner, the
fanout of seven clock buffers, the slew at one SRAM input and the die area are
not.

.. image:: p17/layout.png

The sign-off excerpt is ``p17/signoff.txt``, written by ``scripts/signoff_excerpt.py``.

Changes against run P15
-----------------------

* RTL: 111 clock gates on the register groups of eight bits or more, each open
  in reset (commits eb54961 and eaaace7; *geneseo-trk plan*, section Clock
  gating). ``make equiv`` proves the RTL equal to release 1.1's with each gate
  taken as a load enable.
* Clock stage: leaves sized to their loads, gates hung by their branches,
  balancing bounded to 150 buffers a clock, and the head retiming flops back
  on the pad's own ``scan_en`` net (run P16, clock stage C2).
* ECO stage: clock sinks over 0.17 ns at the slow corner are buffered, where run
  P15 used 0.19 ns.

Synthesis, floorplan, placement and the clock stage came out the same as in run
P16: ``3_place.odb`` and ``4_cts.odb`` have the checksums of run P16's placement
and of its clock stage C2.

Tree, routing and ECO
---------------------

The clock stage sized 2,324 ``sg13g2_buf_8`` leaves into 1,089 ``sg13g2_buf_2``,
496 ``sg13g2_buf_4`` and 739 ``sg13g2_buf_8``, hung 65 of the 106 ``core_clk``
gates, all 5 ``tck`` gates and 1 of the 2 ``smp_clk`` gates, balanced with 150,
7 and 2 buffers, and put 4 delay cells at the ``scan_en`` pad. Global routing
ended without overflow and detailed routing without a marker.

The ECO stage (extraction at the sign-off's corners, flow constraints):

=========================================== =========== =========== ============
ECO figure                                  before      first round second round
=========================================== =========== =========== ============
worst setup, slow                           +0.102 ns   -0.337 ns   -0.181 ns
worst hold, fast                            -0.015 ns   -0.124 ns   +0.030 ns
clock sinks over 0.17 ns at the slow corner 25          8           not counted
core and clock pins over the flow's limits  not counted 90          34
=========================================== =========== =========== ============

The first round buffered 912 memory input pins, added 70 hold buffers and
routed all 71,301 signal nets again, after which setup read 0.44 ns worse. The
second round read +0.091 ns of setup on its own estimate, with the new nets on
wire-load models, and -0.181 ns once its 1,138 nets were routed and extracted.

Sign-off
--------

Passed: design, size, structure, equiv, antenna, crossings, bench (15 of 15),
coverage (99.14% lines, 98.62% branches), corners, grid, routing, power, LVS,
clocks (worst sink slew 128 ps at typical), exceptions, constrained, sdc, IR
(workload), macros, RTL, gate simulation (20 of 20), mutants (86.7% and 85.0%,
run M5), DRC. Not applicable: lock (no locked copy beside the clone), frozen,
rebuilt, levels, faults, and record, whose figures were written to the clone's
``runs/signoff.csv`` and are not taken into the repository, which keeps
release 1.1's.

=============================== ============================================
Failed item                     Figure
=============================== ============================================
setup, slow, func/capture/mbist -0.181 ns, 7 of 17,120 endpoints, TNS -0.98 ns
fanout, every mode and corner   16 against 8 at 7 clock buffers
slew, slow, three modes         0.610 ns against 0.595 ns at one SRAM input
die area goal                   6.922 mm2 against at least 7.00 mm2
=============================== ============================================

The die came out at 2,631 um square, one 30.24 um step of the core smaller than
release 1.1's, because ``flow/core_size.tcl`` sized the core from the
synthesized logic, which had lost its enable multiplexers. The outline is
locked, so the flow now holds it at release 1.1's (2,662 um). At that core
run P17's cells would fill about 51.2%, inside 53% +/- 2.

The worst setup path starts at ``u_core.u_ctrl_regs.power_shift[0]``, launched
behind the control registers' gate at 3.856 ns of clock latency, and ends at
``u_core.u_squarer.write_data[1]``, whose clock arrives about 0.6 ns earlier.
It loses to the spread of the tree what the logic would have had. The seven
clock buffers over the fanout limit are the root buffers of small gated nets
(for instance ``clkbuf_0_u_core.u_loop_engine.flags_clk``), under which the
tree builder put sixteen leaves. The SRAM input over its slew limit is
``u_core.g_bank[2].u_sram.u_macro/A_DIN[6]`` at 0.610 ns against 0.595 ns.

Power on the workload
---------------------

The sign-off's power check passed with 55.42 mW at the typical corner, 31.7%
below run P15's 81.18 mW and inside the goal of 61 mW. The groups, summed from
its ``power/instances.tsv``:

=================================== ========== ==========
Group (mW)                          Run P15    Run P17
=================================== ========== ==========
clock network                       33.34      19.45
flip-flops and latches              39.71      27.97
combinational logic                 6.71       6.58
memories                            1.16       1.16
pad cells                           0.25       0.26
total                               81.18      55.42
internal power                      61.62      39.81
switching power                     19.53      15.59
current from 1.2 V (total / 1.2 V)  67.6 mA    46.2 mA
=================================== ========== ==========

By unit, the flops of the loop engine, the control registers, bank control
and the MBIST engines lose most of their power, and the lanes' flops little
(run P16, section Power before routing, gives the table on the clock-tree
database). The pre-routing estimate of run P16 read 50.05 mW for the same
clock stage, 5.4 mW under this figure, as it read 5.6 mW under run P15's.

Own checks
----------

======================================= ==========================================
Check                                   Result
======================================= ==========================================
floorplan                               utilization 52.84% (1.202 mm2 cells,
                                        0.716 mm2 macros, core 3.629 mm2), hold
                                        buffers 3.06% (2,257), 8 chains of 987
                                        to 989 scan cells, 8 lockup latches, 3
                                        head retiming flops
MBIST IR drop at 1.25 times the load    1.52% VDD, 1.51% VSS
scan description and scan enable        8,018 SCE pins on buffers only (7,905
                                        scan flops, 113 gates)
scan shift                              8 of 8 chains, 989 shift cycles a load
X check                                 pass, 113 clock gates among 449 control
                                        pins never unknown
MBIST and IDCODE                        9 of 9 macros, 0x10E50001
gate-level tests                        10 passed
======================================= ==========================================

Clocks
------

At the slow corner on the extracted wires the ``core_clk`` registers spread
1.245 ns, the ``smp_clk`` registers 0.537 ns, against the plan's 0.5 and
0.35 ns. The worst sink slew at the typical corner is 128 ps. The clock report
is ``p17/clock_report.txt`` and each gate's sinks are in
``p17/clock_gates.txt``.

What is open
------------

The failures stand in ``signoff/pending``, and two fixes for the next attempt
are in commit 85e8dba: clock nets over eight loads are split by place after
the tree (no net over the limit on run P16's placement), and the ECO repair
after routing repeats while the extracted database misses, at most three
times, with more setup margin each round. The spread of the tree, which set up
the setup miss, is not fixed.
