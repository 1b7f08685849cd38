Run E20: the functional ECO of revision 2 on release 1.2's routed database
==========================================================================

Run E20 is the first pass through detailed routing of revision 2's ECO stage on a database of
release 1.2 built in this checkout: ``make finish`` rebuilt release 1.2 from
an empty build folder (synthesis to the finished GDS, every stage's inputs
those of release 1.2), and ``make rev2-finish`` then ran the patch, the ECO
(``flow/rev2_eco.tcl``) and the detailed route (``flow/rev2_route.tcl``) at
eight threads. Release 1.2's sign-off ran beside it as ``make -j4
signoff-excerpt``. Revision 2 was not signed off: the detailed route did not
converge (below), and the run was stopped in its first antenna round, before
the repair rounds on extracted wires, the finishing steps and the revision's
sign-off. The ECO scripts are those of commit d486d84 (the ECO stage's last
change is 614b78f; d486d84 changes the hand-off only).

.. image:: e20/units.png

The picture is the patched and repaired database before detailed routing
(``5_4_eco_groute.odb``) by unit; the new table and its clock gates lie in
the squarer's region (green).

Cause
-----

Revision 2 holds each channel's ``power_shift`` for a whole epoch and reads
IDCODE ``0x20E50001`` (*geneseo-trk interface*, section Epoch scale;
*geneseo-trk plan*, sections Epoch scale of revision 2 and ECO of revision
2). The RTL change is ``eco/rtl.patch``; the patch of the netlist comes from
``scripts/eco_patch.py``.

Earlier runs of the stage
-------------------------

The stage reached detailed routing in its fourth run; each stop named a cause
that the next run removed.

=== ===================================================== ============================================================================
Run Stop                                                  Change for the next run
=== ===================================================== ============================================================================
1   RSZ-3006 in ``repair_design``: a held start cell      only start cells away from the touched nets are held,
    drove a net that repair had to buffer                 and a start cell that repair resizes takes its own
                                                          master back
2   ODB-0372: repair swapped pins on a held net; the      ``-skip_pin_swap``; a new flop hangs on a leaf that
    first clock sinks landed on memory and gate leaves    drives flops, a new clock gate on a leaf that drives
                                                          gates (``leaf_kind``)
3   DRT-1010 (non-orthogonal wires) on 55 untouched       no extraction before the route: OpenRCX had ordered
    nets                                                  the start's wires into paths that the router rejects
4   stopped by the machine's restart in detailed          new cells keep a free site on each side; start nets
    routing: 12,710 markers after the first pass, 6,094   with Metal1 or Metal2 wires within 0.5 um of a new
    and 5,943 after the next two (1,470 Metal1 spacing,   pin are routed again; detailed routing in a session
    2,241 Metal2 shorts after the first)                  of its own from a saved global route; repair on the
                                                          extracted wires in rounds of their own
=== ===================================================== ============================================================================

ECO stage of run E20
--------------------

Figures from the stage's log (``e20/eco.txt``):

=================================================== ==========================================
Figure                                              Run E20
=================================================== ==========================================
cells of the patch (gates, flops, clock gates)      1,049
start cells removed (no load left)                  436
start pins moved to a new net                       421
new loads moved to a nearer branch of their tree    274
new clock sinks hung on release 1.2's leaves        42
new flops in each scan chain                        17 or 18 (8 chains of 1,005)
repair buffers before routing                       511 (455 slew and fanout, 18 setup, 38 hold)
new cells that abut a start cell after legalizing   0
start cells that repair resized, masters restored   12
start nets routed again as neighbours of new pins   783
nets routed again in all                            2,737
=================================================== ==========================================

Before repair, on placement estimates, the patched database read -4.150 ns of
setup (the recovery path from the core reset synchronizer to the new
registers) and -0.865 ns of hold; after repair hold stood at -0.032 ns at
``u_core.g_acc[1].u_sram.a_dout[16]`` (SCD), with setup repaired to its margin.

Detailed route
--------------

The router's markers after each pass (``e20/route.txt``):

============ ========= ============ =========
Pass         Markers   Pass         Markers
============ ========= ============ =========
0            11,379    11           230
1            3,449     12           223
2            3,090     13           223
3            372       14           200
4            326       15           189
5            298       16           185
6            273       17           514
7            260       18           260
8            247       19           224
9            246       20           153
10           232
============ ========= ============ =========

The first passes behaved as in a full route: 11,379 markers after the first,
372 after the fourth. From there the count fell by a few a pass and ended at
153 after the 21st, with 60 nets over the antenna ratio; the run was stopped
in the antenna round that followed, since every further route would meet the
same markers.

Cause, read from the router's report (``e20/route.txt``): 125 of the
markers name VDD or VSS, and 118 are Metal4 shorts, all inside the two
accumulator memories. The 36 signal nets that they name cross a memory on
TopMetal1, along guides whose via stacks drop in the gcells on the memory's
edges: ``net18474`` runs from a buffer at y = 994 um to a gate at y = 1,210 um
across ``g_acc[0]`` (y = 1,020.6 to 1,157.6 um), with its stacks in the gcells
at 1,015.2 to 1,022.4 um and 1,152.0 to 1,159.2 um. Release 1.2's blockages
over the memories (``flow/global_route.tcl``) stop 2 um inside each edge, and
the memories' VDD! and VSS! pins on Metal4 start at the edge, so a stack there
lands on them. Release 1.2's routes, made with every net at once, end with no
marker (run P19). The first pass again counted 1,470 Metal1 spacing markers,
the same number as the stage's fourth run, so those did not come from new
cells beside start cells; later passes cleared them, and no marker of the last
pass lies below Metal4. Whether the placement margin and the rerouted
neighbours sped the first passes cannot be told, since the fourth run was
stopped before its fourth pass.

Fix (commit d795dc4): while the ECO's guides are built,
Metal4 and Metal5 are blocked over each memory and 10 um round it, beside
release 1.2's blockages, so that the stacks drop at least a gcell outside the
memory; the memories' signal pins are on Metal2, which stays open.

A run with that fix, run E21, was started from the same database after run
E20. Its ECO stage gave the same figures as run E20 up to the global
route (1,560 cells, 2,737 nets) and printed its 18 blockages, but the
incremental global route had not ended after 27 minutes, against about 6 in
run E20, and printed nothing in that time; it was stopped there, so run E21
has no routing result. A reading of the floorplan, not a measurement: the
west column's memories stand 21 um apart (banks 2 and 3, bank 3 and lane
state 0), so two 10 um margins close those channels on Metal4 and Metal5, and
the global router may be searching for capacity that is not there. The next
attempt keeps the margin out of the channels between memories, or narrows it
to the gcell on each edge, and is judged at global route first.

Goals
-----

The patch and its repair add 1,560 cells before routing, against the goal of
1,500 that the plan set before the stage's first run (1,049 cells of the patch
and up to 450 repair buffers). Repair needed 511. Traced from each buffer back to the
net it serves: 48 serve the scan enable pins of the new flops, which
``flow/rev2_scan.tcl`` joins to the scan enable tree's root when no nearby
branch has room; 353 serve new nets of the patch (the table's load decode and
read selection), 27 the three ``power_shift`` bits that now also feed the 128
table flops, 25 the two squarer address bits that select the table entry, and
the rest other start nets with new loads. The goal is not changed; unless a later
run adds fewer cells, ``cells_added`` misses it, and it is listed as pending
with this cause.

Release 1.2 rebuilt
-------------------

``make -j4 signoff-excerpt`` on the rebuilt release 1.2, in this checkout
with the locked copy beside it, took 67 minutes and ended **SIGNOFF PASS**
(30 passed; not applicable: frozen, rebuilt, levels, faults). The lock was
compared (3 of 3 items) and the record check passed (16 of 16), so every
recorded figure equals run P19's: 53.86 mW, setup +0.467 ns and hold
+0.051 ns. The project's own checks passed as in run P19 (floorplan, IR in
MBIST 1.49% and 1.50%, scan description and enable, ``gate_scan``,
``gate_xcheck``, ``gate_mbist`` with IDCODE 0x10E50001, the gate tests).
Excerpt: ``e20/base_signoff.txt``. This is the first sign-off of release 1.2
with the lock compared; it was not made from a clean clone, so it is not the
release 1.3 run that the revision needs.

Decided
-------

* The detailed route clears every marker below Metal4; the shorts left are
  with the memories' supply pins, from via stacks at the memories' edges. The
  blockages of commit d795dc4 address them, but run E21 with them stalled in
  global routing (above); the margin needs a narrower form.
* ``cells_added`` misses its goal of 1,500 with 1,560 before routing. This is
  the target's first attempt; the goal stays, and a later attempt can join new
  scan enable pins to branches that have room before they reach the root.
* A weakness found in the log: lane 0's new ``snap_parity`` flop hangs on a
  register leaf 403.7 um from the leaf's driver, the nearest leaf of its gated
  clock with room; its clock slew was not measured, since the run ended
  before extraction.
* Not reached: the repair rounds on extracted wires, timing, power, IR, DRC,
  LVS, antennas, the ``[frozen]`` figures from the sign-off, the final
  netlist's gate checks and the ``core_clk`` spread of revision 2.
