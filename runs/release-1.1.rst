Release 1.1
===========

Release 1.1 is commit 501c669, built as run P15 (``runs/p15.rst``): one
``make -j8 signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 68f4539,
which differs from 501c669 only in the sign-off record that the run wrote
(``runs/signoff.csv``) and a paragraph of the plan. It is **signed off**.
Against release 1.0 it changes the clock stage's sink-slew target and adds the
same repair on extracted wires to the ECO stage (commit 49e3c8b), which closed
the clock slew at 9 sinks that release 1.0 left open.

Sign-off verdicts on run P15's database
---------------------------------------

============================================ ===================================================
Run                                          Verdict
============================================ ===================================================
``make signoff`` (commit 68f4539)            SIGNOFF PASS: 28 passed; not applicable: lock,
                                             frozen, rebuilt, levels, faults, record
``signoff run --release`` (commit 68f4539,   SIGNOFF FAIL: record alone (28 passed); it ran
run side by side with the one above)         beside the sign-off that re-recorded the figures,
                                             and compared them with run P14's record
``signoff run --release`` (commit 501c669)   SIGNOFF PASS: 29 passed; not applicable: lock,
                                             frozen, rebuilt, levels, faults
============================================ ===================================================

The first release run compared the figures with the record of run P14, since
the sign-off beside it had not yet written run P15's::

    fail excepted_endpoints: 34598, recorded as 34590 (within 0.02)

The second ran on commit 501c669, whose record is run P15's, and passed every
check, the record included::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS geneseo_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check's line of that run is in ``runs/p15/release.txt``, and the excerpt
of the whole sign-off in ``runs/p15/signoff.txt``.

Lock is not applicable in these runs, since the clone has no locked copy
beside it to compare with. ``signoff lock`` in the repository passes.

Hand-off views
--------------

``make handoff`` on run P15's final database built 17 views into
``build/flow/handoff/`` and read each back (``scripts/handoff.py``):

============================== ===============================================================
View                           Read back
============================== ===============================================================
GDS with seal ring and fill    top ``geneseo_trk``, 2,662 x 2,662 um, seal ring, 19 fill cells
LEF abstract                   block of 2,662 x 2,662 um, 30 pins
netlist with and without       78,446 instances, 30 ports, every instance on VDD and VSS
supplies
SPEF, slow and fast            every loaded net annotated in each mode's timing
SDC of ``func``, ``shift``,    read with the netlist and SPEF: slow setup +0.502 ns (``func``,
``capture``, ``mbist``         ``capture``, ``mbist``), +0.977 ns (``shift``), hold +0.169 ns;
                               fast hold +0.058 ns
Liberty, ``func`` and          43 and 56 arcs, 30 pins
``shift``, slow and fast
scan chain description         8 chains, 988 to 989 scan cells, 989 shift cycles a load
MBIST description              ``doc/mbist.rst``
============================== ===============================================================

The hand-off timing reads the views with OpenSTA's own session and the views'
nominal parasitics, not the sign-off's, so its slacks differ slightly from the
sign-off's +0.492 and +0.052 ns.
