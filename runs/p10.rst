Run P10: wider TopMetal2 stripes, clock tree on buf_8
=====================================================

Run P10 took run P9's flow with 10 um TopMetal2 stripes and the clock tree
limited to ``sg13g2_buf_8`` (``CTS_BUF_LIST``). Placement reached -0.125 ns,
and the tree builder placed 2,620 buffers, against 2,628 in run P9, at half their size, with
1,950 hold buffers.

Global routing did not converge. After its 60 extra rounds 42 gcells still
overflowed, 32 of them on Metal5, all horizontal and in a strip west of the
accumulators (x 1,500 to 1,600 um, y 1,000 to 1,300 um)::

    Metal3   658081   252084   38.31%   2 / 0 / 7
    Metal5  1106205   166723   15.07%   3 / 0 / 32
    TopMetal2 72765     1600    2.20%   0 / 0 / 0
    Total  3257333   761887   23.39%   7 / 1 / 42

Run P9 had cleared the same region after 23 rounds. The via stacks from the
Metal4 straps up to TopMetal2 grow with the stripe they meet, so each stack
now closed 10 um of Metal5 where it had closed 3 um, at every strap. The grid
of run P11 keeps the 10 um stripes and drops the Metal4 straps, which ran
2.03% to 1.66% on VDD in the experiment on run P9 (see run P9).
