Run P20: release 1.2 without the unused module signed_square
=============================================================

``rtl/signed_square.sv``, a 16-bit signed squarer, was instantiated by no
module of the chip. Synthesis reads every file under ``rtl/``, so its removal
(commit 6841292) starts the flow again from synthesis. Run P20 shows that the
netlist and everything built from it stay those of release 1.2: it synthesized
the tree with and without the file, then ran ``make finish`` from that
synthesis and ``make -j4 signoff-excerpt`` in the checkout, with the locked
copy beside it, at eight threads. The flow took 154 minutes and the sign-off
58 (2026-12-26, 04:39 to 08:11). The sign-off ran on the tree of commit
e5b0a03, whose flow and sign-off inputs are those of 6841292. It was not a
clean clone, so it is not a release run.

Synthesis
---------

``make synth`` ran on commit 9a3f925 (with the file) and on 6841292 (without
it), each in a checkout of its own (``p20/synth.txt``). ``1_synth.odb`` is the
same file in both, byte for byte. ``1_2_yosys.v`` and ``mem.json`` differ only
in the checkout path that the source attributes name, and are equal once that
path is replaced.

=============================== ============================ ============================
Figure                          with ``signed_square.sv``    without it
=============================== ============================ ============================
cells (synth_stat)              112,264                      112,264
chip area (synth_stat)          2,929,451.7 um2              2,929,451.7 um2
``1_synth.odb`` sha256          ``fdaa5b8a...``              ``fdaa5b8a...``
=============================== ============================ ============================

``scripts/check_rtl_modules.py``, new in commit ac3512f, elaborates ``rtl/``
with its hierarchy kept. All 32 modules that remain are instantiated under
``geneseo_trk``, so no other module was removed. On the tree with
``signed_square.sv`` it fails on that module.

Sign-off
--------

The sign-off ended **SIGNOFF PASS** (30 passed; not applicable: frozen,
rebuilt, levels, faults). The lock was compared (3 of 3) and the record check
compared the run's 16 figures with ``runs/signoff.csv`` and passed. Every own
check passed. Its excerpt (``p20/signoff.txt``) equals run P19's line for line,
worst paths included, except for the lock and record lines, which run P19 did
not compare, the check times and the pytest time of the gate tests.

=========================== ============ ============
Figure                      Run P19      Run P20
=========================== ============ ============
worst setup, slow           +0.467 ns    +0.467 ns
worst hold, fast            +0.051 ns    +0.051 ns
workload power, typical     53.86 mW     53.86 mW
cell area                   1,204,174    1,204,174
                            um2          um2
wire length (um)            4.49778e6    4,497,777
                            (record)
MBIST IDCODE                0x10E50001   0x10E50001
IR drop in MBIST, VDD / VSS 1.49% /      1.49% /
                            1.50%        1.50%
=========================== ============ ============

The unit picture of the finished database (``6_final_units.png``) is the same
file as run P19's. Release 1.2's layout, records and README figures therefore
stand for the tree without the file. Revision 2 was not run.
