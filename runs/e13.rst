Run E13: second ECO repair on run P13's routed database
=======================================================

Run E13 ran the ECO stage of commit e1346f0 (``make run-eco``, six threads,
51 minutes) on ``5_3_routed.odb`` of run P13, with the constraints of run P13
(commit c1c2cf6), in a scratch build. Its first repair and full reroute
repeated run P13's exactly. The extraction after the reroute then found::

    eco: 42 core pins over their slew limit, worst hold -0.036 ns, worst setup 0.781 ns

and the second repair followed (14 minutes)::

    [INFO RSZ-0038] Inserted 32 buffers in 71 nets.
    [INFO RSZ-0032] Inserted 59 hold buffers.
    eco: second repair, 223 cells added, resized or moved, 493 nets to route again
    violations by round: 1317 146 137 0;  antenna: 5 nets, 7 diodes, then 0

======================================= ================= =================
Figure (flow constraints, ECO corners)  after first round after second round
======================================= ================= =================
worst setup, slow                       +0.781 ns         +0.759 ns
worst hold, fast                        -0.036 ns         +0.050 ns
core pins over their slew limit         42                34
bank 1 ``A_ADDR[5]``                    1.47 ns           1.06 ns
======================================= ================= =================

Hold closed, but the SRAM input slews did not. The database shows why: bank 1's
``A_ADDR[5]`` is driven by ``wire32894``, an ``sg13g2_buf_1`` at (898.6,
877.0) um in the channel between banks 2 and 3, while the pin lies on bank 1's
lower edge at (771, 594) um, two channels away. The resizer placed the buffer
on the straight line to the pin, and the legalizer put it in the nearest
channel, so the routed wire runs around the memories' east ends. Bank 0's
``A_BIST_ADDR[3]`` and bank 3's ``A_BIST_WEN`` are driven the same way.

Fix (commit c0e4665): the ECO stage puts an ``sg13g2_buf_2`` just outside the
memory edge that holds each memory input pin whose driver stands more than 50
um away. On run P13's database that is 945 pins, and after legalization the
memory pins stay within their limit on estimated wires (the pin of
``A_ADDR[5]`` at 0.01 pF from a buffer 27 um away). Not tested here: the full
stage with the buffers, which run P14 runs.
