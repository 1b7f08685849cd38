Release 1.0
===========

Release 1.0 is commit ea7fd74, built as run P14 (``runs/p14.rst``): one
``make -j8 signoff SIGNOFF_ARGS=--record`` in a clean clone, every stage on the
content of that commit. It is not signed off. One item is open: clock slew at
the typical corner over 150 ps on 9 of 7,928 sinks (worst 175.72 ps).

Sign-off verdicts on run P14's database
---------------------------------------

============================================ ===================================================
Run                                          Verdict
============================================ ===================================================
``make signoff`` (commit 3a4904f config)     SIGNOFF FAIL: crossings, routing, drc, slack,
                                             clocks, electrical, record; 22 passed
``signoff run --release`` (3a4904f config)   SIGNOFF FAIL: the same seven checks
``signoff run --only crossings`` (ea7fd74)   crossings PASS, 20 of 20 items
``signoff run --release`` (ea7fd74)          SIGNOFF FAIL: clocks; 28 passed
============================================ ===================================================

With the configuration of commit 3a4904f, five of the seven failed only on
pending rows of run P13 under which nothing failed any more (slack, electrical,
routing, drc, record), and crossings on a chain-end entry that named the chain
ends of run P13. Commit ea7fd74 carries the corrected entry and a pending list
with the clock slew row alone. The release run on that configuration failed
the clocks check alone::

    fail slew/func/typ_1p20V_25C: 175.72 ps (at most 150), u_core.g_acc[1].u_sram.a_dout[15]$_DFF_P_/CLK; 9 of 7928 pins over
    SIGNOFF FAIL geneseo_trk (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults

The excerpt of the whole sign-off is ``runs/p14/signoff.txt``.

Hand-off views
--------------

``make handoff`` on run P14's final database built 17 views into
``build/flow/handoff/`` and read each back (``scripts/handoff.py``):

============================== ===============================================================
View                           Read back
============================== ===============================================================
GDS with seal ring and fill    top ``geneseo_trk``, 2,662 x 2,662 um, seal ring, 19 fill cells
LEF abstract                   block of 2,662 x 2,662 um, 30 pins
netlist with and without       78,442 instances, 30 ports, every instance on VDD and VSS
supplies
SPEF, slow and fast            every loaded net annotated in each mode's timing
SDC of ``func``, ``shift``,    read with the netlist and SPEF: slow setup +0.509 ns (``func``),
``capture``, ``mbist``         +1.004 ns (``shift``), hold +0.083 ns; fast hold +0.054 ns
Liberty, ``func`` and          43 and 56 arcs, 30 pins
``shift``, slow and fast
scan chain description         8 chains, 988 to 989 scan cells, 989 shift cycles a load
MBIST description              ``doc/mbist.rst``
============================== ===============================================================

The hand-off timing reads the views with OpenSTA's own session, not the
sign-off's, so its slacks differ slightly from the sign-off's +0.499 and
+0.052 ns.
