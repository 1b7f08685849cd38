Run P16: the gated RTL to the clock tree
========================================

Run P16 is a development run in a clone. Synthesis, floorplan and placement ran
once on commit eaaace7, the first gated RTL with every gate open in reset, in
18 minutes. Four versions of the clock stage then ran on that placement, each
from the same ``3_place.odb``, with eight threads. Nothing was routed. The
figures after the clock stage come from estimated wires, the timing from the
project's own session at each mode's SDC (slow and fast corners, propagated
clocks), the skew from ``scripts/clock_report.py``, and the power from
``make power-estimate`` (the locked bench's workload on the netlist, typical
corner).

.. image:: p16/place_units.png

Placement
---------

Synthesis gave 113 clock gates (111 new and the two lane gates) and 7,917 flops,
112,264 cells in all against 125,024 for release 1.1's RTL on the same flow.
After placement the worst setup slack in ``func``, ``capture`` and ``mbist``
was +0.309 ns with ideal clocks (release 1.1's RTL on the same flow: +0.365 ns),
and +0.375 ns in ``shift``. The flow reports 1,824,177 um2 of design area at
placement.

Clock stage
-----------

============================= ========= ========= ========= =========
Figure                        C1        C2        C3        C4
============================= ========= ========= ========= =========
order                         hang,     size,     as C2     as C2
                              size      hang
lane gates split by place     no        no        4 each    no
trunk ahead of the other      no        no        no        4 buffers
groups
balancing limit a clock       40        150       150       150
gates hung (core_clk)         65        65        73        65 + 47
core_clk register spread,     not run   1.185 ns  1.186 ns  1.238 ns
slow
smp_clk register spread, slow not run   0.704 ns  0.704 ns  0.710 ns
worst setup, all modes        -0.22 ns  +0.41 ns  +0.41 ns  +0.36 ns
                              (shift)
worst hold, all modes         +0.05 ns  +0.04 ns  +0.04 ns  +0.03 ns
hold buffers (named hold*)    not       1,686     1,802     1,591
                              counted
============================= ========= ========= ========= =========

C1 stopped in the ``tck`` pass, because the gate buffers' names started again
from zero for each clock and the first ``tck`` gate met the name of a
``core_clk`` one. Run again with the names counted on, it met ``func`` at
+0.14 ns and missed ``shift`` by 0.22 ns at ``scan_retime_7/SCE``: the head
retiming flops had been put back on the net at the end of the four delay cells
rather than on the pad's own net, since the delay cells are inserted at the
pad and the net that the script held followed its loads. C2 moves them to the
pad's net (+2.07 ns in ``shift``), and sizes the leaves before the gates are
hung, since sizing moves every arrival.

In C2 the lane gates' own registers still ended 0.6 ns after the free ones with
the gates on the root net, and the other gates' groups came out from 0.5 ns
early to 0.3 ns late. The balancing spent all 150 buffers. C3 split each lane
gate into four copies by place and C4 put four buffers ahead of every group but
the lanes. Neither narrowed the spread, so both were dropped and C2 is the
clock stage of commit 637c1a5. The spread of 1.19 ns misses the plan's 0.5 ns
and is listed as open. Setup and hold, which the target protects, were met in
every mode after the stage.

The clock report of C2 (estimated wires):

.. include:: p16/clock_report_c2.txt
   :literal:

Power before routing
--------------------

``make power-estimate`` on C2 gave 50.05 mW at the typical corner, against
75.55 mW for release 1.1's RTL on the stock tree of its own placement (run P15's
sign-off: 81.18 mW). The estimate has no routed wire, no repair after the
clock stage and no ECO, and on release 1.1 it read 5.6 mW under the sign-off,
nearly all in the clock network.

==================== ========================= ==========
Group (mW)           release 1.1, stock tree   P16 C2
==================== ========================= ==========
clock network        27.53                     13.81
flip-flops           40.12                     28.44
combinational        6.53                      6.43
memories             1.16                      1.16
pads                 0.21                      0.21
total                75.55                     50.05
==================== ========================= ==========

==================== ========================= ==========
Flops by unit (mW)   release 1.1, stock tree   P16 C2
==================== ========================= ==========
lane 0               9.70                      9.46
lane 1               9.60                      9.29
loop engine          6.60                      1.43
squarer              4.19                      3.09
control registers    2.45                      0.07
bank control         1.97                      0.92
sample port          1.03                      0.56
pass scheduler       0.62                      0.27
register ring        0.40                      0.12
MBIST engines        0.98                      0.59
==================== ========================= ==========

The lanes save little: their groups load on nearly every word of a pass, and
their plain pipeline registers, 1,296 a lane, are not gated in this step.

Other checks on C2
------------------

With C2's database standing in for the final one, the sign-off's ``structure``
(7 of 7), ``equiv`` (6 of 6) and ``crossings`` (20 of 20) checks passed, and on
the synthesized netlist ``coverage`` passed (3 of 3). ``signoff run --early``
on the placed database passed ``sdc``, ``constrained`` and ``exceptions``
(the shift-mode exception at the core gates' GATE pins included).
