Run P15: closing run with the clock slew repair
===============================================

Run P15 is one ``make -j8 signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 68f4539, with its build folder empty at the start and an empty ``HOME``.
The clone was not changed while the run went on. Four threads for placement,
eight after it, four for the sign-off. The flow took 1 hour 44 minutes, the
sign-off 58 minutes. Its verdict is **SIGNOFF PASS** (28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, and record, whose figures
were written to ``runs/signoff.csv``).

.. image:: p15/layout.png

Changes against run P14
-----------------------

Only the clock slew repair of commit 49e3c8b changed a stage's inputs (design
review P14-1):

* the clock stage buffers every register clock pin over 0.16 ns at the slow
  corner on estimated wires, where run P14 used 0.19 ns;
* both ECO rounds buffer every register clock pin over 0.19 ns at the slow
  corner on the extracted wires.

Synthesis, floorplan and placement had the same inputs as in run P14, and
their databases came out the same: every database from ``1_synth.odb`` to
``3_place.odb`` has the checksum that the flow logged in run P14. The two
intermediate netlists of synthesis differ only in the source paths of their
attributes, which name the clone's folder.

The pending list was emptied before the run (commit 68f4539), so that a clock
slew miss would fail the clocks check rather than stand as an open item.

Tree, routing and ECO
---------------------

The clock stage buffered 67 sinks in its first round and 2 in its second (54
in run P14 at 0.19 ns), put 5 delay cells at the ``scan_en`` pad (worst
scan-enable hold -1.531 to +0.502 ns), and added 684 hold buffers. Global
routing ended without overflow, and detailed routing without a marker. The
project's clock report on the routed database, with wires estimated from
placement, gave 114 ps as the worst sink slew at the typical corner.

The ECO stage (extraction at the sign-off's corners, flow constraints):

=========================================== =========== =========== ============
ECO figure                                  before      first round second round
=========================================== =========== =========== ============
worst setup, slow                           +0.492 ns   +0.492 ns   +0.492 ns
worst hold, fast                            -0.048 ns   +0.030 ns   +0.052 ns
clock sinks over 0.19 ns at the slow corner 3           0           0
core and clock pins over the flow's limits  not counted 7           0
=========================================== =========== =========== ============

The first round buffered 3 clock sinks and 930 memory input pins, added 57
hold buffers, and routed all 76,432 signal nets again. The second added 33
hold buffers and routed the 302 nets of the 139 cells it changed.

Sign-off
--------

Every check passed (``runs/p15/signoff.txt``). Setup and hold are met in all
four modes at every corner: worst setup +0.492 ns (``smp_data[6]`` into
``scan_retime_6`` against the sample port's 7.5 ns bound), worst hold
+0.052 ns at the fast corner (``u_lane.dump_i[3]`` of lane 0 into the
squarer's ``queue_i[83]``). Clock slew at the typical corner is 105.64 ps at
worst against 150 ps, on none of 7,928 sinks over::

    slew/func/typ_1p20V_25C: 105.64 ps (at most 150), u_core.u_smp_port.held_data[22]$_DFFE_PN0P_/CLK; 0 of 7928 pins over

=========================================== ================= =================
Figure                                      run P14           run P15
=========================================== ================= =================
verdict                                     FAIL (clocks)     PASS
setup, worst (sign-off)                     +0.499 ns         +0.492 ns
hold, worst (sign-off)                      +0.052 ns         +0.052 ns
clock slew at typical, worst                175.72 ps         105.64 ps
clock sinks over 150 ps at typical          9                 0
routing and DRC markers                     0                 0
utilization of the finished core            52.51%            52.52%
cell area                                   1.251 mm2         1.251 mm2
wirelength (sign-off)                       4.572 m           4.564 m
power (workload)                            81.1 mW           81.2 mW
static IR drop (workload)                   0.29%             0.29%
MBIST IR drop at 1.25x, VDD and VSS         1.70%, 1.55%      1.70%, 1.55%
hold buffers                                2.12% (1,625)     2.10% (1,608)
=========================================== ================= =================

.. image:: p15/final_units.png

The project's own checks all pass: floorplan and scan (8 chains of 988 to 989
scan cells, 7 lockup latches, 4 retiming flops), the scan description and
scan-enable proof (7,909 SCE pins through buffers only), the gate-level scan
load, ``tck`` capture and unload in 989 shift cycles, the X check, MBIST on all
nine macros (IDCODE 0x10E50001, status 0x2002), the gate-level tests (9 of 9),
and the MBIST IR drop.

Clock tree
----------

The project's clock table of the finished database is in
``runs/p15/clock_report.txt`` (extracted wires, ``func`` constraints):

=============================== =========== ===========
Figure                          run P14     run P15
=============================== =========== ===========
``core_clk`` register skew,     0.586 ns    0.516 ns
slow
``smp_clk`` register skew, slow 0.467 ns    0.450 ns
``tck`` register skew, slow     0.190 ns    0.191 ns
lane groups' skew, slow         0.22 ns     0.216 ns
worst sink slew, typical        0.176 ns    0.106 ns
=============================== =========== ===========

Two of the plan's skew targets are still missed: ``core_clk`` registers spread
0.516 ns at the slow corner against 0.5 ns, and ``smp_clk`` registers 0.450 ns
against 0.35 ns. Both are the plan's own targets, derived from the budgets in
*geneseo-trk plan*, section Clock trees; setup and hold, which they protect,
are met with the margins above, and the sign-off's skew limits on the port
registers are met (``smp_clk`` 0.189 ns, ``tck`` 0.675 ns at the slow corner).
