Run P14: closing run with the head retiming flops, the scan enable tree and the smaller core
============================================================================================

Run P14 is one ``make -j8 signoff SIGNOFF_ARGS=--record`` in a clean clone of
the repository, with its build folder empty at the start, begun at commit
3f58654. Before its ECO stage began the clone was brought to commit c0e4665
(the memory input buffers in ``flow/eco.tcl``), and before its sign-off to
commit 3a4904f (the scan description, the scan shift simulation, the floorplan
check and documents). No input of a stage changed after that stage had started,
so every stage ran on the content of commit ea7fd74, which differs from 3a4904f
only in the sign-off configuration, the pending list and records. Four threads
for placement, eight after it, four for the sign-off. The flow took 2 hours,
the sign-off 55 minutes.

.. image:: p14/layout.png

Changes against run P13
-----------------------

* Head retiming flops at the four chains that start with a ``core_clk`` flop,
  and the flow's setup exception on sample pins into scan inputs removed
  (design review P13-1 and S-1).
* ``scan_en`` distributed by a five-level tree of 1,132 buffers built after
  global placement, in place of the resizer's string of 1,209 (P13-2).
* The ECO stage buffers every memory input pin whose driver stands more than
  50 um away (931 pins here), writes its database before extracting, and
  repairs and routes once more where the extraction after routing still shows
  a miss (P13-3, P13-4).
* Pad straps kept clear of their own net's stripes, and signal wires kept
  5 um from wide TopMetal2 (P13-5).
* The core sized with run P13's growth of 1.44: 1,935.36 um, die 2,662 um
  (P13-6).

Placement, tree and routing
---------------------------

.. image:: p14/place_units.png

Placement reached +0.365 ns in the flow's view with ideal clocks. The clock
stage put 5 delay cells at the ``scan_en`` pad (worst scan-enable hold -1.53 to
+0.50 ns) and moved the 4 retiming flops' scan-enable pins to the pad's net.
Global routing ended without overflow, and detailed routing without a marker.

The ECO stage (extraction at the sign-off's corners, flow constraints):

=========================================== =========== =========== ============
ECO figure                                  before      first round second round
=========================================== =========== =========== ============
worst setup, slow                           +0.293 ns   +0.451 ns   +0.499 ns
worst hold, fast                            -0.043 ns   -0.044 ns   +0.052 ns
memory input pins over 0.595 ns             17          1           0
=========================================== =========== =========== ============

The first round added 931 memory input buffers, 32 repair and 74 hold buffers
and routed all 76,444 signal nets again. The second added 20 repair and 9 hold
buffers and routed the 182 nets of the 85 cells it changed, in four rounds of
the detailed router (17, 9, 5, 0 markers) and one antenna round.

Sign-off
--------

The whole sign-off (``runs/p14/signoff.txt``) failed seven checks. Five of
them (slack, electrical, routing, drc, record) failed only on pending rows of
run P13 under which nothing failed any more: setup and hold are met in all four
modes at every corner (worst setup +0.499 ns, ``smp_data[5]`` into
``scan_retime_5`` against the 7.5 ns bound; worst hold +0.052 ns), every slew,
load and fanout limit is met, and routing and the kit's DRC decks, density
included, find nothing. The record was taken again with ``--record``
(``runs/signoff.csv``). Crossings failed because the chain ends had moved to
other register-ring flops; with the entry of commit b7cc777 the check passes
(``runs/p14/signoff_rerun.txt``, ``signoff run --only crossings`` on the same
database).

One item stays open. Clock slew at the typical corner is over 150 ps on 9 of
7,928 sinks (worst 175.72 ps at ``u_core.g_acc[1].u_sram.a_dout[15]``)::

    fail slew/func/typ_1p20V_25C: 175.72 ps (at most 150), u_core.g_acc[1].u_sram.a_dout[15]$_DFF_P_/CLK; 9 of 7928 pins over

Six sample registers (``u_smp_port.spacing``) hang on the upper ``smp_clk``
buffer ``clkbuf_5_24__f`` 480 um away, and two accumulator registers on
``clkbuf_7_41__f`` of ``core_clk`` 250 um away. The clock stage buffers sinks
over 0.19 ns at the slow corner on estimated wires, which these passed before
routing. The fix is a lower target in the clock stage (0.16 ns) and the same
repair on extracted wires in the ECO stage; it is run on this database as run
E14.

=========================================== ================= =================
Figure                                      run P13           run P14
=========================================== ================= =================
setup, worst (sign-off)                     -4.508 ns         +0.499 ns
hold, worst (sign-off)                      -0.036 ns         +0.052 ns
SRAM input pins over their slew limit       23                0
routing and DRC markers                     19,244 and more   0
clock slew at typical, worst                127 ps            175.72 ps (9 sinks)
utilization of the finished core            50.58%            52.51%
die                                         7.247 mm2         7.086 mm2
cell area                                   1.239 mm2         1.251 mm2
wirelength (sign-off)                       not recorded      4.572 m
power (workload)                            81.3 mW           81.1 mW
static IR drop (workload)                   0.30%             0.29%
MBIST IR drop at 1.25x, VDD and VSS         1.59%, 1.62%      1.70%, 1.55%
hold buffers                                2.32%             2.12%
=========================================== ================= =================

.. image:: p14/final_units.png

The project's own checks all pass: floorplan and scan (8 chains of 988 to 989
scan cells, 7 lockup latches, 4 retiming flops), the scan description and
scan-enable proof (7,909 SCE pins through buffers only), the gate-level scan
load, ``tck`` capture and unload in 989 shift cycles, the X check, MBIST on all
nine macros (IDCODE 0x10E50001, status 0x2002), the MBIST IR drop, and the hand-off
views (17, each read back). The clock table of the finished database is in
``runs/p14/clock_report.txt``: ``core_clk`` register skew 0.586 ns at the slow
corner against the plan's 0.5 ns target, the lane groups within 0.22 ns.
