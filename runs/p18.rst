Run P18: the gated design to sign-off, second attempt
=====================================================

Run P18 is one ``make -j8 signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit b9365cc, with its build folder empty at the start and an empty ``HOME``.
It is the second attempt at the power goal. Against run P17 it holds the core
at release 1.1's size, splits clock nets over eight loads after the tree, and
repeats the ECO repair on extracted wires up to three times with a rising setup
margin. It **did not reach the sign-off**: after 2 hours 48 minutes the ECO
stage stopped in its third repair round with

::

    [ERROR ODB-0269] Unable to open u_pad_tdo/pad      0.75    3.16   -2.41 (VIOLATED) to write markers

The file name that global routing wrote its congestion markers to had become a
line of an earlier slew report: the router holds the name by reference, and
the word built in the call had been freed by then. Commit 1cd525f keeps the
name in one global variable for every call of the stage.

Stages
------

* Floorplan: ``core size: 1905.12 um from the netlist, held at release 1.1's
  1935.36 um``, so the die is release 1.1's 2,662 um square (7.086 mm2).
* Clock stage: 12 buffers split clock nets over a fanout of 8, 54 gates were
  hung by their branches (48 ``core_clk``, 1 ``smp_clk``, 5 ``tck``), and the
  balancing used 150, 8 and 2 buffers. On estimated wires the ``core_clk``
  group medians lie from 2.598 to 3.800 ns at the slow corner, and the
  registers from 2.575 to 3.805 ns; the plan's 0.5 ns is missed as in run P17.
  No clock net of ``4_cts.odb`` has more than eight loads.
* Setup after the clock stage +0.34 ns, after global routing +0.22 ns
  (utilization 51% of the core in the flow's count, before fill); no overflow.
  Detailed routing ended with no marker.

ECO stage
---------

Extraction at the sign-off's corners, flow constraints, and the count of core
and clock pins over the flow's limits (``eco_violations`` in ``flow/eco.tcl``):

================== ============ ============ ============ ============
ECO figure         before       after the    round 1      round 2
                                first pass   (margin      (margin
                                             0.05 ns)     0.20 ns)
================== ============ ============ ============ ============
worst setup, slow  +0.379 ns    +0.284 ns    +0.323 ns    +0.323 ns
worst hold, fast   -0.048 ns    -0.011 ns    +0.032 ns    +0.051 ns
pins over limits   not counted  59           21           19
cells changed      -            1,078 added  325          14
================== ============ ============ ============ ============

Round 3 had changed 4 cells when it stopped. The first pass buffered 934 memory input pins and routed all 71,551 signal
nets again. Timing closed in the second round; the pins over their slew limit
did not fall after the first. Read on round 2's database and extraction, they
are one ``sg13g2_nand2_2`` driving a long net at 1.07 ns, an ``sg13g2_buf_1``
of the repair driving eight scan enable buffers at 0.88 ns, an accumulator
output register (``sg13g2_sdfrbp_2``) driving five loads at 0.81 ns, and an
upper ``core_clk`` branch driving bank 2's ``A_BIST_CLK`` at 0.67 ns against
0.60 ns. ``repair_design`` leaves them, since it reads its own wire estimate
(``EST-0027``: wire-load models) and not the extracted wires; commit 1cd525f
buffers such pins at their driver, or at the pin on a clock net, in every
round (``repair_slew_pins``).

Four clock nets of the ECO's database carry more than eight pins, each from
the router's antenna diodes (``clknet_6_9_0_core_clk_p2c_regs``: eight loads
and eight ``sg13g2_antennanp``). Run P17's sign-off did not count diodes as
fanout: its final database had a clock net of four loads and nine diodes, and
the fanout check named only the seven nets of sixteen loads.

Power
-----

Not measured by the sign-off. ``make power-estimate`` on run P18's clock-tree
database (typical corner, the workload's activity on every pin, clock
propagated, wires estimated from placement) gives 48.63 mW, against 50.05 mW
for run P16's clock stage C2, which run P17's sign-off measured at 55.42 mW on
the routed netlist:

=============== =========== ===========
Group (mW)      P16 C2      P18
=============== =========== ===========
clock network   13.81       12.52
flip-flops      28.44       28.43
combinational   6.43        6.30
memories        1.16        1.16
pads            0.21        0.22
total           50.05       48.63
=============== =========== ===========

The clock network reads 1.29 mW lower. Run P18 has a placement of its own in the
larger core, so that figure is not split between the core size and the clock stage.
