Run F13: front-end fill trial on run P13's GDS
==============================================

Run P13's sign-off found one Activ and one Metal1 window under the decks' 25%
local density (AFil.g2 at 23.892% in the 800 um window at (1,600, 1,600) um,
M1Fil.h at 24.119% at (1,600, 400) um). Run F13 took run P13's final GDS,
removed the project's front-end fill cell, filled it again with a trial version
of ``scripts/fill_front_end.py``, and ran the kit's density deck on both (12 to
13 minutes each, two threads).

The trial added a second pass of half-width tiles (2.9 x 4.8 um, Activ 2.1 x
2.2 um over GatPoly 2.1 x 1.6 um) in what the 5.8 x 4.8 um tiles leave. It
placed 2,745 such tiles beside 40,272 full ones and moved the Activ window
from 23.892% to 23.942%, so it was not kept.

The window's Activ, measured on the trial GDS:

==================================== =========== ========== =======
Part of the window                   area (um2)  Activ      share
==================================== =========== ========== =======
core rows outside the keep-out       376,139     130,605    34.7%
keep-out                             154,544     0          0%
core ring and pad ring (x or y over  109,317     22,625     20.7%
2,328.48 um)
whole window                         640,000     153,231    23.9%
==================================== =========== ========== =======

In the ring zone the fill reaches 38 to 47% from the core edge to about 2,368
um, and nothing from there to the pads' inner edge, where the pad cells draw
about 4% Activ and bar fill within their outlines. The 1,935.36 um core of run
P14 moves the pad ring 30 um into this window, so the window is expected to
fall further there. The keep-out stays empty for the process monitor, so the
Activ has to come from the core rows around it: decoupling cells placed in the
rows before routing (``sg13g2_decap_8`` and ``_4``, which the filler cells
lack) would raise both this window and the Metal1 one. They are not in the
flow yet, because the ECO stage removes and places fillers around its own
routing, and a second repair round would have to keep them in place.

Run P14, on the 1,935.36 um core, then passed the density deck in every
window, so no fill change was made.
