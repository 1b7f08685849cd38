Run P21: release 1.2 with the core ring's lines 5 um apart
===========================================================

The core ring's VDD and VSS lines stood 4 um apart in releases 1.0 to 1.2. On
the south and north sides they are 16 um TopMetal2 lines side by side over the
whole side, and rule TM2.bR of the SG13G2 layout rules (section 5.25) wants
5 um between TopMetal2 lines where one is wider than 5 um over a parallel run
of more than 50 um. A check of commit 50eb53d's layout, release 1.2's as runs
P19 and P20 built it, on another machine found it broken twice, at
(1330.56, 340.88) and (1330.56, 2320.24): the middle of the gap on each side.
Those are the places that the old ring gives: the VSS line spans x = 342.88 to 2318.24 um,
whose middle is 1330.56, and the gaps were 338.88 to 342.88 and 2318.24 to
2322.24 um. Its sign-off passed DRC. The kit's deck runs TM2.bR as a separation
between the layer and its wide part: run on two 16 um TopMetal2 lines 4 um
apart over 100 um it gives no marker, and on a 3 um line beside a 16 um one it
gives one.

Commit 96dd1dd spaces the ring 5 um in ``flow/pdn.tcl``. The outer (VDD) line
moves out by 1 um, and the core, the pads and the straps' places stay as they
were. ``scripts/check_wide_space.py`` checks TM2.bR on a GDS for both cases,
narrow beside wide and wide beside wide, and runs as an own step of both
sign-offs (*Verification*, section Other checks).

Run P21 is one ``make -j8 signoff-excerpt SIGNOFF_ARGS=--record`` in a clean
clone of commit 96dd1dd, with its build folder empty at the start and an empty
``HOME``, at eight threads (2026-12-27, 12:53 to 17:23). The flow took 193
minutes and the sign-off 76, slower than run P19 since CI and a probe ran
beside it. Revision 2 was not run.

.. image:: p21/layout.png

The flow
--------

The floorplan's TopMetal2 supply shapes, dumped from ``2_floorplan.odb``,
show the ring lines at y = 321.88 to 337.88 (VDD) and 342.88 to 358.88 um
(VSS) on the south side: 5 um apart. The routing around the pads changed with
the ring, and with it the routed database: detailed routing ended at 0
markers, and the ECO stage read these figures on extracted wires (run P19's
in brackets):

=========================================== ================= ================= =================
ECO figure                                  first pass        round 1           round 2
=========================================== ================= ================= =================
worst setup, slow                           +0.404 (+0.511)   +0.333 (+0.470)   +0.299 (+0.467)
worst hold, fast                            +0.035 (-0.028)   +0.025 (+0.033)   +0.048 (+0.051)
core and clock pins over the flow's limits  78 (51)           14 (23)           0 (0)
cells changed                               1,096 added       225 (243)         49 (18)
                                            (1,076)
=========================================== ================= ================= =================

Sign-off
--------

The excerpt is ``p21/signoff.txt``. The sign-off ended **SIGNOFF PASS** (28
passed; not applicable: lock, which a clean clone cannot compare, frozen,
rebuilt, levels, faults, and record, which this run wrote). Every own check
passed, the new ``wide_space`` among them (154 merged TopMetal2 shapes, 140
wide parts, no marker). ``signoff run --only lock`` in the checkout then
compared the lock: 3 of 3.

============================================= ================ ============== ==============
Figure (sign-off)                             Target           Run P19        Run P21
============================================= ================ ============== ==============
workload power, typical corner                at most 61 mW    53.86 mW       53.83 mW
setup, slow corner (func, capture, mbist)     met              +0.467 ns      +0.299 ns
setup and recovery, shift                     met              +2.314 ns      +2.257 ns
hold, every mode, fast corner                 met              +0.051 ns      +0.048 ns
clock slew at the sinks, typical              150 ps           105.57 ps      104.89 ps
static IR drop, workload                      1.6%             0.222%         0.220%
utilization of the finished core              53% +/- 2        51.26%         51.27%
hold buffers                                  under 8%         3.46% (2,554)  3.51% (2,592)
MBIST IR drop at 1.25x, VDD / VSS             under 2%         1.49% / 1.50%  1.48% / 1.50%
cell area                                                      1,204,174 um2  1,204,495 um2
wire length                                                    4,497,777 um   4,498,023 um
scan chains                                   within 2%        987 to 989     987 to 989
mutants caught, all / control                 85% / 70%        86.7% / 85.0%  86.7% / 85.0%
channel throughput                            1,309.44 Msps    1,952.8 Msps   1,952.8 Msps
============================================= ================ ============== ==============

The worst setup path at the slow corner runs from
``u_ctrl_regs.power_shift[0]`` to ``u_squarer.write_data[38]``. The record
(``runs/signoff.csv``) now holds run P21's figures for ``geneseo_trk``; its
revision 2 rows are run E29's.

Clock tree (``p21/clock_report.txt``, slow corner): the ``core_clk``
registers spread 1.325 ns (run P19: 1.329), the ungated ones 0.495 ns, the
``smp_clk`` registers 0.383 ns (run P19: 0.343) and the ``tck`` registers
0.254 ns. The plan's 0.35 ns target for ``smp_clk``, met in run P19, is now
missed by 0.033 ns, and ``core_clk`` stays a listed miss; setup and hold,
which the targets protect, are met path by path.

Probes on the final GDS
-----------------------

* ``scripts/check_wide_space.py`` on ``6_final.gds``: pass, as above.
* The wide-line spacing rules of Metal1 to Metal5 (M1.e, M1.f, Mn.e, Mn.f),
  which the kit's deck runs in the same way as TM2.bR, in both cases, by a
  script of the same form as the check, not committed: no marker on any of the
  five metals (49 minutes, 43 of them on Metal1).
* The sign-off's DRC report lists 727 markers of the kit's recommended rule
  Pad.fR (a metal exit of at least 7 um from a pad: 441 on Metal2, 86 on
  TopMetal2, 50 on each of Metal3 to TopMetal1), at the inner edge of the
  bond pads, and its ``drc`` check passes. They were not examined further, and
  release 1.2's report was not read for them.
