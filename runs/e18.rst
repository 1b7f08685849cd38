Run E18: the repeated ECO repair on run P17's routed database
============================================================

Run E18 is ``make run-eco`` with the ECO stage of commit b9365cc on run P17's
``5_3_routed.odb``, at four threads. It checks whether repeating the repair on
extracted wires with a rising setup margin closes what run P17 left.

============================================ =========== ============ ============ ============
ECO figure                                   first pass  round 1      round 2      round 3
                                                         (0.05 ns)    (0.20 ns)    (0.35 ns)
============================================ =========== ============ ============ ============
worst setup, slow                            -0.337 ns   -0.181 ns    +0.197 ns    +0.374 ns
worst hold, fast                             -0.124 ns   +0.030 ns    +0.050 ns    +0.051 ns
core and clock pins over the flow's limits   90          34           22           4
cells changed in the round                   1,053 added 600          169          54
============================================ =========== ============ ============ ============

The first pass and round 1 gave run P17's figures to the last digit at four
threads where run P17 ran at eight. Setup closes in round 2. The four pins left
after round 3 are bank 2's ``A_DIN[6]`` at 0.61 ns against 0.60 ns, which run
P17's sign-off failed, and three pins of the lane 0 gate's output net at
0.76 ns against 0.75 ns. The clock nets of sixteen loads from the tree remain,
since this database was built before the fanout split of the clock stage.

Decided: the rising margin closes setup, and the last slew pins need a repair
that reads the extracted wires (commit 1cd525f).
