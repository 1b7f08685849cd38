Runs E22 to E26: the ECO's guides kept off the memories, and repair on them
===========================================================================

Runs E22 to E26 are revision 2's ECO stage on the release 1.2 database that
run E20 rebuilt in this checkout (``build/flow/results/ihp-sg13g2/geneseo_trk/base/6_final.odb``),
at eight threads. They look for a global route whose guides let the detailed
router finish, after run E20 ended with 153 markers (shorts with the
accumulator memories' supply pins, ``runs/e20.rst``) and run E21 stalled in
its global route. Each idea was judged at global route, from the stage's log
and the guides in the database; runs E24, E25 and E26 went on to detailed
routing. The
runs with a letter (E22b, E22c, E23d, E24e) are copies of the stage's script
run into a folder of their own (``FLOW_VARIANT``), changed as the table says,
to measure one thing; they are not part of the flow.

.. image:: e22/units.png

The picture is run E26's database before its detailed route
(``5_4_eco_groute.odb``) by unit: the accumulator memories stand at the east
edge with the squarer (green) round them, where the patch's table and clock
gates went.

Runs
----

===== ========================================================= ==================================================================
Run   Change to the stage                                       Result
===== ========================================================= ==================================================================
E22   Metal4 and Metal5 blocked over every gcell that a memory  the incremental global route went on in rounds of about five
      touches (edges snapped out to the 7.2 um gcell grid,      minutes (five in 24 minutes, inside ``updateDirtyRoutes`` as a
      narrowest channel left 14.4 um); scan enable branch       debugger showed), which it repeats while overflow is left, adding
      buffers for new flops                                     the nets that cross it; stopped
E22b  E22's placement step with each net weighing as one        repair before the route: 420 buffers (231 slew, 46 fanout
      (stopped after repair)                                    violations), 10 setup and 7 hold buffers; 1,535 new cells
E22c  E22b with a count of repair buffers by the net they       183 driver nets; no net dominates: the squarer's
      serve (stopped after repair)                              ``product_address`` bits 2 and 7 take 15 and 13, the pad's
                                                                scan enable 9, single patch nets up to 11
E23   the nets that the ECO routes kept on Metal2 to Metal5     after the first round the router stopped on an assertion in
      (``set_routing_layers``); weighted placement              ``removeWireUsage`` (a vector index past its end) inside
                                                                ``updateDirtyRoutes``, where it takes up nets that cross
                                                                overflow; read as overflow again, with release 1.2's wires on
                                                                the top metals outside the layer range
E23d  E23's placement, every layer open, then a second route    first route 7 minutes, no overflow; 158 of 2,141 routed nets
      of the nets over a memory on Metal2 to Metal5             have a guide over a memory more than 2 um inside it, 123 of them
                                                                on Metal2 to Metal5 (446 guides); the second route took no net
                                                                (``rerouting 0 nets``) and changed nothing
E24   TopMetal1 and TopMetal2 blocked over every memory, 2 um   global route 4 minutes, no overflow; 92 routed nets reach more
      inside its edges, while the guides are built (commit      than 2 um into a memory, 88 of them only in the gcells on its
      28b8e60)                                                  edges (at most 5.9 um deep) and 4 across it on TopMetal1;
                                                                detailed route: 0 markers after the fifth pass
E24e  E24, then a second route of the 92 nets on Metal2 to      the second route again took no net (``grt::add_net_to_route``
      Metal5                                                    before ``-end_incremental``); not pursued
===== ========================================================= ==================================================================

Cause
-----

The incremental global route counts release 1.2's wires as blockages, not as
demand: in a test on the start database, one net routed alone saw 261,036
Metal2 resources where release 1.2's full route had seen 384,434. Blocking a
layer round a memory's edge (runs E21, E22) or every top layer (run E23)
therefore removes capacity where release 1.2's wires and the memories' own
pins already stand; the router then goes on in rounds, which it repeats only
while overflow is left (the overflow itself was not printed, since the runs
were stopped or crashed before the final report). Blocking only the top metals over the memories' inner part
takes no capacity that the ECO's nets need near pins; the ECO's nets then pass
round the memories on Metal2 to Metal5, as release 1.2's own route took such
nets (``net18478`` ran round ``g_acc[0]``'s east edge in release 1.2's global
route).

Four routed nets still cross ``g_acc[0]`` on TopMetal1 in run E24
(``net18484``, ``net26084``, ``slew_drive_net_31955``, ``net31940``), although
the router reported no overflow; why the router took them over a blocked
memory was not found. The detailed route cleared them.

ECO stage of run E24
--------------------

Figures from the stage's log (``e22/eco.txt``), against run E20:

=================================================== ============== ==============
Figure                                              Run E20        Run E24
=================================================== ============== ==============
cells of the patch (gates, flops, clock gates)      1,049          1,049
start cells removed (no load left)                  436            436
new scan enable branch buffers                      0              18
repair buffers before routing (slew and fanout)     455            420
setup and hold buffers before routing               18 + 38        10 + 7
new cells before routing                            1,560          1,535
start nets routed again as neighbours of new pins   783            822
nets routed again in all                            2,737          2,755
lane 0's ``snap_parity`` clock leaf from its driver 403.7 um       166.9 um
worst setup, hold before repair (estimates)         -4.150, -0.865 -4.126, -0.679
worst hold after repair (estimates)                 -0.032         -0.029
incremental global route                            about 6 min    4 min
=================================================== ============== ==============

Detailed route
--------------

The router's markers after each pass (``e22/route.txt``): 13,789, 3,336,
2,958, 72 and 0, against 11,379, 3,449, 3,090, 372 and 326 in run E20's first
five passes; the route took 17 minutes to its fifth pass. The antenna check
then found 76 nets; the repair inserted 270 diodes, and the route after it
ended with 0 markers after 5 passes; a second antenna round found 4 nets,
inserted 4 diodes, and its route ended with 0 markers after 12 passes; the
last check found none. The blockages of run E24 therefore give a route with no
marker, where run E20's left 153.

The extracted result was far from closed (``e22/route.txt``, slow and fast
corners as the sign-off scales them):

* worst setup -5.546 ns (TNS -83.8 ns), worst hold -2.307 ns;
* 970 core pins over their slew limit and 136 register clock pins over
  0.19 ns. The worst are the clock pins of the squarer's new ``epoch_shift``
  flops, up to 5.21 ns behind ``g_scale[21]``'s gate. That gate stood at
  (1,514, 1,319) um and its four flops at x = 1,707 to 1,874 um, y = 1,232 to
  1,501 um, on both sides of ``g_acc[1]``, so their clock net ran round the
  memory. Start nets that the stage routed again also run longer than in
  release 1.2: ``place23757/X`` (a release 1.2 buffer) reads 2.62 ns, where
  release 1.2 met every slew limit. Their routes now pass round the memories
  that release 1.2's crossed on TopMetal1.

The first repair round on these wires added 121 buffers for slew and load and
147 hold buffers, and had 717 nets to route again; it gave back the masters of
228 and 163 start cells that repair had resized, so the slews of start drivers
stay with buffers alone. The run was stopped in that round's detailed route,
since the clock nets of the new gates needed a change in the stage itself.

Run E25
-------

Run E25 (commit 24dfd05) adds two steps for the patch's own clock nets:

* each new clock gate and its flops start at their common mean before
  legalization, and the gate moves to the mean of its legalized flops
  afterwards. Legalization still spreads the new cells in the full squarer
  region (up to 311 um from where they started, as in run E24's 318 um), and
  the widest gated clock net still spans 837.5 um (half perimeter of its pins);
* every clock pin of a new flop over 0.17 ns on the placement estimates takes
  a buffer at the pin, on the patch's nets only (release 1.2's clock nets are
  not touched): 124 pins, then 8 in each of two more rounds, 140 buffers in
  all. The same step runs in each repair round on extracted wires.

Two earlier starts of run E25 were stopped in their first minutes on faults of
the script (a report that found no net, a report that walked the supply nets).

Figures of run E25 (``e22/e25_eco.txt``, ``e22/e25_route.txt``):

* before routing: 1,664 new cells (1,049 of the patch, 18 scan enable
  branch buffers, 140 clock pin buffers, 422 repair buffers, the rest setup
  and hold buffers), 911 neighbouring start nets, 2,970 nets routed again; the
  global route ended with no overflow;
* detailed route: 13,789, 3,003, 2,778, 60 and 2 markers after the first five
  passes, 1 after the fifteenth; the antenna rounds inserted 54 and 5 diodes,
  and every route after them ended with the same single marker, a TopMetal1
  spacing between the start net ``_071902_`` and a VDD stripe at
  (2,338.2, 1,037.1) um, east of ``g_acc[0]``;
* extracted: worst setup -13.588 ns (TNS -121.4 ns), worst hold -1.176 ns,
  4 clock pins over 0.19 ns (against 136 in run E24), and again 970 core pins
  over their slew limit, now led by the patch's own gates (``eco2_367/A2`` at
  5.18 ns) and the ``epoch_shift`` flops' scan and data pins;
* the first repair round found 384 slew violations and added 80 buffers (in
  302 nets), 4 clock pin buffers and 30 hold buffers, and gave back the
  masters of 236 and 126 start cells. It was stopped before its detailed
  route.

The clock step worked; the rest did not close because the placement
estimates that repair works on before the route take a straight wire, while
the ECO's routes pass round the memories and through a full region. Run E26
repairs again on the guides' parasitics, before the detailed route.

Run E26
-------

Run E26 (commits 321641a and after) repairs twice more after the incremental
global route, on the guides' parasitics (``estimate_parasitics
-global_routing``), as release 1.2's own global route stage does: first slew
and load, then setup and hold, each step's new cells and the start nets beside
their pins routed again in an incremental route of its own. Nets whose route
the resizer cannot read are held: the 911 neighbouring start nets whose wires
alone came out, nets with every pin in one gcell, and any other net on which
the resizer stops (RSZ-0074), each printed.

Its first starts stopped on RSZ-0074 (one net, then 40 held one by one
before the neighbouring nets were held as a group) and on the incremental route
after the timing repair, which ended with 2 units of overflow on Metal2
(GRT-0116); the routes after the repairs now leave overflow to the detailed
router. With the neighbouring nets held, three more nets were held one by one.
Figures on the guides' parasitics (``e22/e26_eco.txt``):

========================================= ========== ============ ============
On the guides' parasitics                 before     after slew   after setup
                                          repair     and load     and hold
                                                     repair       repair
========================================= ========== ============ ============
worst setup (ns)                          -6.976     -2.156       -0.280
worst hold (ns)                           -0.705     -0.543       -0.543
core pins over their slew limit           560        28           23
cells added by the step                   -          255          37
========================================= ========== ============ ============

The slew and load step found 125 slew and 4 load violations and inserted 145
buffers in 113 nets; the stage's own count of new cells after the step is 255,
and the difference from the resizer's 145 was not traced. The hold
repair found 268 endpoints and added no buffer: its worst,
``u_core.u_loop_engine.prompt_im[4]`` (D) at -0.543 ns, is a release 1.2 path
whose cells and nets the stage holds. The new cells before the detailed route
number 1,956; the final incremental route ended with 2 units of overflow on
Metal2.

Its detailed route (``make rev2-route``, started at 06:13) counted 17,672,
5,050, 4,439, 1,468, 908, 523, 319, 260, 224, 118, 34, 7, 7, 3, 3, 3 and 0
markers after its seventeen passes, about 4 minutes a pass: more than run E25
(13,789, 3,003, 2,778, 60, 2) and falling more slowly, with 1,956 new cells
against 1,664 and 2 units of overflow left by the last incremental route, but
ending clean, where run E25 kept one marker. The antenna check then found 35
nets and inserted 58 diodes, and the route after them stood at 1,783 markers
after its first pass when this record was written. The antenna rounds, the
extraction and the repair rounds had not ended; the session's stop ended the
run.

Decided
-------

* The detailed route of the ECO converges once the top metals are blocked
  over the memories while its guides are built (runs E24, E25); blockages
  near the memories' edges on Metal4 and Metal5, or a layer range, do not
  serve the incremental route (runs E21 to E23).
* The patch's clock nets need their own buffering at the flops (run E25).
* Repair before the detailed route has to work on the guides' parasitics
  (run E26: setup -6.976 to -0.280 ns, 560 to 23 core slew pins); the hold
  miss that stays (-0.543 ns on a held release 1.2 path) is not explained,
  and may come from the estimate on the nets that the stage holds.
* ``cells_added`` misses its goal after three attempts and is pending
  (``signoff/pending``).
* Not reached: revision 2's repair rounds on extracted wires after run E26's
  route, the finishing steps, its sign-off, and release 1.3.

Goals
-----

``cells_added`` has a goal of 1,500, set in the plan before the stage's first
run. Three attempts, each with its own change:

======= ============================================================== ===================
Attempt Change                                                         New cells before
                                                                       routing
======= ============================================================== ===================
1 (E20) new scan enable pins on the tree's root where no branch has    1,560
        room
2 (E22) new flops share new scan enable branch buffers, eight to one   1,552
3 (E24) the new cells' first placement weighs each net as one          1,535
======= ============================================================== ===================

All three miss. The repair buffers serve about 180 nets, none with more than 15
(run E22c): the patch's new table is read by the squarer through a selection
by channel, and its load decode and the ``power_shift`` bits reach the table
flops spread over the squarer's region, so the buffering is the patch's own and
not one net's. The goal stays, and ``cells_added`` is listed as pending with
the best figure and this cause.
