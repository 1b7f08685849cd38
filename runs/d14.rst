Run D14: development run of the scan changes, to the clock tree
===============================================================

Run D14 built the working tree of commit 6c1ce12 (head retiming flops, scan
enable tree, the core at 1,935.36 um) from synthesis to the clock tree in a
scratch build, to judge the scan changes before the closing run.

The first global placement showed that the scan enable tree saw only five
pins: timing-driven placement had already buffered ``scan_en`` with 1,209
buffers, so the tree builder now collects the pins behind the buffers on the
net and takes those out. The second placement gave::

    scan: 7903 flops on 8 chains, 7 lockup latches, 4 head retiming flops
    scan enable tree: 1212 buffers of placement taken out
    scan enable tree: 7905 pins under 1132 buffers in 5 levels
    scan enable: worst hold -1.531 ns over 7909 pins
    scan enable: 5 delay cells, worst hold 0.502 ns
    scan enable: 4 head retiming flops on the pad net

After the clock tree, with propagated clocks and estimated wires at the slow
corner:

========================================= ===================
Path                                      Slack
========================================= ===================
``smp_data`` into retiming SCD, ``func``  +0.45 ns (7.5 ns bound)
``smp_data`` into retiming SCD, ``shift`` +3.95 ns setup, +16.2 ns hold
worst setup, ``func``                     +0.450 ns
worst hold, ``func``                      +0.033 ns
========================================= ===================

Run P13 had -4.508 ns on the first path. The shift figures come from a
session that read the ``shift`` constraints after the ``func`` ones, so only
the paths into the retiming flops are taken from it. A netlist written from the
clock-tree database served the scan description and the gate-level scan
simulation, which exposed the lost first bit of the design review's case S-1.
