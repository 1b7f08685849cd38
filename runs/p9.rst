Run P9: lane state 1 on the north edge, first routed GDS and whole sign-off
===========================================================================

The flow of commit c656ec4 ran from the floorplan to the GDS at four threads for
placement and eight after it, and ``make -j8 signoff`` then ran the whole
sign-off and the project's own checks on it. Lane state 1 had left the top of
the west column for the north edge beside the loop state (see the floorplan
section of the plan), so that no route between the lane-state channel and the
logic north of it crosses a macro. Placement took 17 minutes, the clock tree 4,
global routing 10, detailed routing 34 and finishing 6.

.. image:: p9/layout.png

Detailed routing reached no marker after seven rounds. Antenna repair then
took three more passes, each of which routed again to no marker::

    violations by round: 19435 4294 3199 76 5 5 0
    antenna: 45 violations, 71 diodes;  1058 405 282 68 19 19 3 0
    antenna: 7 violations, 10 diodes;   260 58 27 22 22 6 6 6 6 0
    antenna: 1 violation, 4 diodes;     60 10 12 3 3 0;  check_antennas: 0

========================= =============== ===============
Figure                    Run P8          Run P9
========================= =============== ===============
placed worst setup (func) -0.064 ns (P7)  -0.065 ns
hold buffers, clock tree  2,648           1,944
global route overflow     0 (30 extra     0 (23 extra
                          rounds)         rounds)
detailed route markers    367             0
antenna violations        81              0
========================= =============== ===============

The flow's metal fill put 38,981 shapes into the northeast keep-out, and the
new hook removed them (``flow/keepout_fill.tcl``). The floorplan script found
the keep-out empty.

Sign-off
--------

The whole run took about an hour. Its lines are in ``p9/signoff.txt``. Items
that had been pending since run P8 now pass: size, structure, equivalence with
the synthesized netlist, the RTL comparison, placement, macros, grid, routing,
antennas, LVS, corners, parasitics, power (117.2 mW on the workload), IR drop
(0.49%, 5.94 mV), constraints, exceptions and the gate-level simulation. What
did not pass:

* crossings: no ``[[crossing]]`` entries yet for the handshakes, held words and
  test-mode paths (5,921 crossings in ``func``). The entries were written after
  the run and pass the check on this netlist.
* drc: 58 markers. Metal2 under the 35% global density (M2.j), 800 um windows
  under 25% on Metal2 to Metal5 (18, 8, 2 and 3 windows), and TopVia2 width and
  spacing and TopMetal2 notches where TopMetal2 stripes meet the west ring
  (TV2.a, TV2.b, TM2.b, 26 markers). The front-end fill filled metal only
  outside the standard-cell rows, which left Metal2 at 28%.
* slack: in ``func``, ``capture`` and ``mbist`` the worst setup is -1.519 ns,
  from ``smp_data`` into the scan input of a lane flop, a check that the scan
  flop's timing model keeps with ``scan_en`` held low. The worst functional
  setup paths are -0.517 ns (a lane's chip count into its boundary logic) and
  -0.26 ns (the squarer's write data). Hold misses by 0.059 ns at the fast
  corner, and in ``shift`` by up to 1.083 ns on the clock-domain crossings,
  which that mode times with all clocks in phase.
* clocks: 31 flops of the sample port see 721.7 ps of clock slew at the
  typical corner, against 150 ps.
* electrical: the ``tdo`` pad's pin carries 10.25 pF, over the 10 pF at which
  its tables end; an SRAM data output drives up to 117.6 fF against its 64 fF
  limit (40 pins at the slow corner); the BIST enables of accumulator 0 reach
  0.815 ns of slew against 0.595 ns.
* sdc: port budgets were set against the mean register arrival, not the clock
  pin, and moved by the tree's latency (1.93 ns for ``smp_clk``).
* record: no row yet in ``runs/signoff.csv``.

Own checks on the final database: the scan shift, the X check, MBIST with the
IDCODE read and the gate-level tests pass. The hold buffers are 3.01% of cell
area, the keep-out is empty, chains are 987 to 988 flops with 7 lockup
latches. Two own checks miss:

* utilization 57.42% against 53% +/- 2. Placement gave 52%, and the clock tree
  (2,734 ``sg13g2_buf_16``, 0.12 mm2), hold buffers and repair added the rest.
* MBIST IR drop 2.03% on VDD and 2.16% on VSS at 1.25 times the load. The
  logic's share rose from 152 mW on the placed database to 358 mW with the
  clock tree. The drop is a bowl from 12 to 18 mV at the core edge to 24 to
  26 mV in the middle.

Four grids were rebuilt on this routed database and solved with the same
script, to choose the next one:

========================================== ========= =========
Grid                                       VDD       VSS
========================================== ========= =========
as routed (3 um TopMetal stripes)          2.03%     2.16%
6 um TopMetal1 and TopMetal2 stripes       1.33%     1.50%
10 um TopMetal2 stripes                    1.53%     1.65%
10 um TopMetal2, no Metal4 straps          1.66%     1.74%
10 um TopMetal2, Metal4 vias in two rows   1.55%     1.67%
========================================== ========= =========

A 30.24 um TopMetal pitch could not be built (PDN-0179). The 10 um TopMetal2
stripes were taken into run P10, since wider TopMetal1 stripes would have
widened every via stack down to the Metal1 rails across Metal2.
