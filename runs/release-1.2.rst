Release 1.2
===========

Release 1.2 is commit 78f97be, built as run P19 (``runs/p19.rst``): one
``make -j8 signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 773653b,
from an empty build folder and an empty ``HOME``. Commit 78f97be differs from
773653b only in documents, run records and a report script
(``scripts/power_units.py``); no input of the flow or the sign-off changed,
and the sign-off record that run P19 wrote (``runs/signoff.csv``) is the same
file as the one committed. It is **signed off**.

Against release 1.1 (run P15) it gates the clock of every register group of
eight bits or more that loads under one condition, 113 gates in all, with
``scan_en`` on each gate's test enable; it hangs the gates on the tree by
their branches and sizes the leaves to their loads; and its ECO stage buffers
pins left over their slew limit on the extracted wires. Function is proven
unchanged against release 1.1's RTL by ``make equiv``. Workload power falls
from 81.18 mW to 53.86 mW at the typical corner, against the goal of 61 mW.

Sign-off verdicts on run P19's database
---------------------------------------

============================================ ===================================================
Run                                          Verdict
============================================ ===================================================
``make signoff`` (clean clone of 773653b)    SIGNOFF PASS: 28 passed; not applicable: lock,
                                             frozen, rebuilt, levels, faults, record
``signoff run --release`` (clone of 773653b, SIGNOFF PASS: 29 passed; not applicable: lock,
started beside the one above once the flow   frozen, rebuilt, levels, faults
had finished)
``signoff run --release`` (clone of 78f97be) SIGNOFF PASS: 29 passed; not applicable: lock,
                                             frozen, rebuilt, levels, faults
============================================ ===================================================

The first release run compared the figures with the record of commit 773653b,
which is run E19's; run P19's figures equal them, so the record check passed::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS geneseo_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check's line of that run is in ``runs/p19/release.txt``, and the excerpt
of the whole sign-off in ``runs/p19/signoff.txt``. The second release run ran
on the release commit itself, on the same database, in 47 minutes, and passed
every check, the record included (``runs/p19/release_78f97be.txt``).

Lock is not applicable in these runs, since the clone has no locked copy
beside it to compare with. ``signoff lock`` in the repository passes.

Figures
-------

============================================= ================ ==============
Figure (sign-off, run P19)                    Target           Measured
============================================= ================ ==============
workload power, typical corner                at most 61 mW    53.86 mW (44.9 mA at 1.2 V)
setup, slow corner (func, capture, mbist)     met              +0.467 ns
setup and recovery, shift                     met              +2.314 ns
hold, every mode, fast corner                 met              +0.051 ns
die area                                      7.00 to 7.25 mm2 7.086 mm2
clock slew at the sinks, typical              150 ps           105.57 ps
static IR drop, workload                      1.6%             0.222%
utilization of the finished core              53% +/- 2        51.26%
hold buffers                                  under 8%         3.46% (2,554)
MBIST IR drop at 1.25x, VDD / VSS             under 2%         1.49% / 1.50%
scan chains                                   within 2%        987 to 989 cells, 7 lockup latches
mutants caught, all / control                 85% / 70%        86.7% / 85.0%
line and branch coverage                      90%              99.14% / 98.62%
============================================= ================ ==============

Hand-off views
--------------

``make handoff`` on run P19's final database built 17 views into
``build/flow/handoff/`` in 2 minutes and read each back
(``scripts/handoff.py``):

============================== ===============================================================
View                           Read back
============================== ===============================================================
GDS with seal ring and fill    top ``geneseo_trk``, 2,662 x 2,662 um, seal ring, 19 fill cells
LEF abstract                   block of 2,662 x 2,662 um, 30 pins
netlist with and without       73,264 instances, 30 ports, every instance on VDD and VSS
supplies
SPEF, slow and fast            every loaded net annotated in each mode's timing
SDC of ``func``, ``shift``,    read with the netlist and SPEF: slow setup +0.520 ns (``func``,
``capture``, ``mbist``         ``capture``, ``mbist``), +2.541 ns (``shift``), hold +0.109 ns;
                               fast hold +0.043 ns
Liberty, ``func`` and          43 and 56 arcs, 30 pins
``shift``, slow and fast
scan chain description         8 chains, 987 to 989 scan cells, 989 shift cycles a load
MBIST description              ``doc/mbist.rst``
============================== ===============================================================

The hand-off timing reads the views with OpenSTA's own session and the views'
nominal parasitics, not the sign-off's, so its slacks differ from the
sign-off's +0.467 and +0.051 ns (*Integration notes*, section Hand-off).

Open items
----------

Nothing that the sign-off judges is open. Outside it:

- the plan's ``core_clk`` skew target is missed: the registers spread 1.329 ns
  at the slow corner against 0.5 ns, from the spread between gate groups
  (``runs/p19/clock_report.txt``); ``smp_clk`` (0.343 ns) and ``tck``
  (0.254 ns) meet their 0.35 ns, and setup and hold are met path by path;
- the mutation survivors listed in run M5;
- no hold slack is reported at ``tdi`` and ``tms``, since no endpoint's worst
  hold path starts there;
- no power figure in MBIST or scan, no IR analysis of IOVDD and IOVSS, and no
  pattern set.
