Run E14: clock slew repair in the ECO stage, on run P14's routed database
=========================================================================

Run P14 left 9 clock sinks over 150 ps at the typical corner (worst 175.72
ps). Six ``u_smp_port.spacing`` registers hang on ``clkbuf_5_24__f`` of
``smp_clk``, 480 um away, and two accumulator registers on ``clkbuf_7_41__f`` of
``core_clk``, 250 um away. The clock stage buffers every sink over 0.19 ns at
the slow corner, but on estimated wires, which these passed.

Run E14 ran the ECO stage of the working tree that became commit 49e3c8b
(``make run-eco``, four threads, about 70 minutes) on run P14's
``5_3_routed.odb`` in a scratch build. The stage now buffers every register
clock pin over 0.19 ns at the slow corner on the extracted wires, in both
rounds::

    clock slew: 13 sinks over 0.19 ns
    eco: 16 core and clock pins over their slew limit, worst hold -0.073 ns, worst setup 0.453 ns
    clock slew: 4 sinks over 0.19 ns
    eco: second repair, 98 cells added, resized or moved, 203 nets to route again
    eco: 22 core and clock pins over their slew limit, worst hold 0.050 ns, worst setup 0.446 ns

The count after the second round is taken against the flow's own 0.75 ns on
standard-cell pins and 0.19 ns at the slow corner on clock pins, both tighter
than the sign-off's limits; which pins it holds was not read. The clock table
of the database (``scripts/clock_report.py`` with the stage's nominal
extraction, ``runs/e14/clock_report.txt``) gives 112 ps as the worst sink slew
at the typical corner, against 175.72 ps in run P14's sign-off and in the same
report on run P14's final database:

=============================== =========== ===========
Figure                          run P14     run E14
=============================== =========== ===========
worst sink slew, typical        175.72 ps   112 ps
``core_clk`` register skew,     0.586 ns    0.568 ns
slow
``smp_clk`` register skew, slow 0.467 ns    0.465 ns
=============================== =========== ===========

Not run: the finishing steps and the sign-off on this database, and the clock
stage's lower target of 0.16 ns at the slow corner, which the same commit sets.
Release 1.0 is run P14 without this change.

The message of commit 49e3c8b gives 129 ps, which the same report read on
estimated wires; the figure above is the extracted one.
