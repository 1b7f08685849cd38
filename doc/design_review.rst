Design review
=============

The plan was reviewed twice by readers who had only the requirements and the
plan. The first review took place before any RTL was written. The cases of the
second review were taken after the trial RTL existed. The first full pass from
the RTL to the GDS, run P11, was then reviewed from its reports and its routed
database. Each finding below is a concrete case that fails, with its fix and
the test or run that covers it. The fixes of the two plan reviews are in the
plan. Bench runs are named as in *Verification*; "flow check" is the floorplan
and scan check that runs after placement in CI.

First review
------------

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A Test-Logic-Reset after a ring write cleared the request toggle, so the core saw a false edge and applied the reset ring. Two writes during a core reset were lost unseen.
     - serious
     - Toggles, references and the update stage are reset by ``rst_n`` only. TLR resets the TAP state and IR alone. Each receiver takes its reference on leaving reset. Status bits show a core in reset and a dropped update.
     - bench run ``resets``: TLR right after a ring write, and ring writes while the core is in reset
   * - DR-2
     - A sample-domain reset cleared the toggle and made a transfer of a cleared word, and lost words were never counted.
     - serious
     - ``packer_reset`` holds only the packer. The toggle and held word reset by ``rst_n`` alone. The first word after release carries a restart flag and every channel is reported unlocked until aided again.
     - bench run ``resets``: packer reset in mid-traffic and the first word after release
   * - DR-3
     - MBIST started during a pass put a memory operation next to an ``A_BIST_EN`` change, which the macro forbids.
     - serious
     - The core halts at a pass boundary, drains, blocks functional enables and changes ``A_BIST_EN`` with an idle cycle either side. The core stays halted until ``rst_n``.
     - assertion in every memory wrapper; bench run ``mbist`` starts MBIST in mid-traffic
   * - DR-4
     - The first pass read lane-state and accumulator words that nothing had written, so results depended on power-up contents.
     - serious
     - After ``rst_n`` an initialization sequence writes zero to the accumulators, loop state and lane states.
     - sign-off gate simulation of the synthesized and final netlists from three random starts and all ones, which passed in runs P9 and P11; every bench run passed on the RTL from random starts 3, 5, 7 and 11 and from all ones
   * - DR-5
     - Marks a few samples apart flipped a channel's parity twice in one bank; a pin high at reset release looked like an edge.
     - serious
     - Marks must be 4,096 samples apart, a closer one is dropped with a sticky bit, the edge detector resets high, and each measurement carries its epoch count.
     - bench run ``epochs`` and case ``epochs``: marks one word apart, one bank apart, and high at reset release
   * - DR-6
     - No unit cleared a closed parity, so epoch k+2 added onto epoch k.
     - serious
     - The first dump of each arm after a parity switch writes with the old word taken as zero.
     - case ``workload``: three epochs on every channel against the model
   * - DR-7
     - A seed written while the lane held its channel was overwritten by the lane's end of pass store.
     - serious
     - A seed staging register, taken at the channel's load, keeps the lane the only writer of its state words.
     - case ``seed``: a channel seeded during its own pass
   * - DR-8
     - The accumulator bound was counted from the wrong event; with three lanes it was missed.
     - serious
     - Each arm dumps when its own interval closes and is written within 8 cycles.
     - assertion in the squarer on every dump; case ``dumps``
   * - DR-9
     - A loop-engine read between updates pushed the last write past 8 cycles.
     - minor
     - The read-modify-write has strict priority on port A; the engine reads only when none is pending.
     - as DR-8, with the loop engine reading during the case
   * - DR-10
     - The TDO budget against the next rising edge left 3 ns for two pads.
     - minor
     - The 22 ns output delay is taken against the falling edge one period later, as a tester strobe, and the plan records the assumption.
     - sign-off timing of ``tdo`` in ``func`` and ``mbist``: 21.3 ns of setup slack at the slow corner in run P9
   * - DR-11
     - Two placement regions overlapped, one inside a macro halo.
     - minor
     - The regions are disjoint and outside the halos.
     - flow check

Second review
-------------

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A seed applied at whichever bank came next, so the host could not place the P code within 256 chips.
     - serious
     - A seed names its target bank and is the state at that bank's first sample. A seed that arrives after that bank's load is dropped with ``seed_late``. LAST_MARK gives the bank and sample of each mark.
     - case ``seed``: a seed on time and a late one
   * - R2-2
     - One lane can close all three arms in one word, which a two-slot lane loses, and nine arms at three lanes miss the 8-cycle bound.
     - serious
     - Three dump slots per lane, and early and late dumps issue together since they use different accumulators.
     - case ``dumps``: all three arms in one word on one channel; squarer assertion
   * - R2-3
     - Re-seeding in mid-epoch left the old satellite's sums in the open accumulators.
     - serious
     - Taking a seed sets the first-dump flag of every arm and keeps the parity; an epoch that holds or follows a seed before its mark is reported not valid and updates no loop.
     - case ``seed``: a channel re-seeded in mid-epoch for another satellite
   * - R2-4
     - The 32-bit power sums wrap within 3 s of epoch at a normal input, and no longest epoch was given.
     - serious
     - ``power_shift`` scales the powers, sums saturate, a saturated sum marks the measurement not valid, and the plan gives the longest epoch for the default shift.
     - bench run ``saturation``: a full-scale channel at shift 0; model unit test of saturation

Review of run P11
-----------------

Each case gives the failing figure of run P11 with its cause. The fix is the
change made in the flow, and the last column names the run that shows it.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P11-1
     - The worst setup path, the squarer's ``queued[2]`` into ``issue_q[25]``, launches at 4.30 ns of core clock latency and captures at 3.15 ns, so 1.15 ns of skew inside one unit outweighs the whole miss of 0.518 ns. The tree stacks 16 levels of ``sg13g2_buf_8`` below its root buffer, and 26 lane flip-flops behind the lane clock gate see 395 ps of clock slew at the typical corner, against 150 ps. The tree builder balanced each clock net alone, with a buffer every 100 um and no skew target.
     - serious
     - The trees are designed as *geneseo-trk plan*, section Clock trees, derives them: a buffer every 200 um, the SRAM clock pins held off the tree and then hung on register leaves, the early branches of each clock delayed at their roots until the median arrivals of the groups under each gate agree within 0.05 ns, and a skew target for each clock. ``scripts/clock_report.py`` reports insertion delay and skew per clock for each routed database.
     - run P13: register skew 1.446 to 0.775 ns at the slow corner, worst clock slew 127 ps at typical; the clocks check passes
   * - P11-2
     - ``GPL_TIMING_DRIVEN = 0`` and ``PLACE_DENSITY = 0.45`` spread the logic over the core, so ``queued[2]`` and ``issue_q[25]`` of the squarer stand 970 um apart. The worst path crosses the core through twelve wire buffers, which take 1.82 ns of it.
     - serious
     - Global placement is timing driven at a density of 0.55. A region around the accumulators for the squarer was tried and dropped (run P12b).
     - runs P12 and P13: wirelength 4.22 to 3.76 m, placed setup -0.453 to +0.348 ns; the region of run P12b cost 19% of wirelength and was dropped
   * - P11-3
     - Hold in ``shift`` misses by up to 3.36 ns on 5,584 endpoints: ``scan_en`` into 5,238 scan-enable pins, ``smp_data`` into the chain heads, and 341 data pins on crossings, which ``shift`` times with all clocks in phase. The flow's constraints put a false path on ``scan_en`` and ``test_mode`` and timed ``smp_data`` against ``smp_clk`` only, so repair never saw these paths, while sign-off times the pads against the clock pin with about 3.3 ns of tree latency behind the flip-flops.
     - serious
     - The flow's constraints time the hold of ``scan_en`` and of the chain heads against ``core_clk``, delay cells at the ``scan_en`` pad give its pins 0.3 ns of hold margin after the tree, and repair covers the rest. The capture protocol pulses one clock domain per stuck-at capture, and ``shift`` excepts hold between clocks at scan flip-flop data pins only, with ``scripts/check_scan_enable.py`` proving on the final netlist that ``scan_en`` reaches every scan-enable pin through buffers alone.
     - run P13: shift hold met (+0.101 ns); the chain heads' hold delay then breaks setup in the functional modes (-4.508 ns, open)
   * - P11-4
     - Hold at the fast corner in ``func``, ``capture`` and ``mbist`` misses by 0.162 ns on 29 endpoints, most of them scan inputs fed straight from a flip-flop on another branch of the tree (a lane register into ``bank_ctrl``'s ``write_after[4]``, captured 0.47 ns later than it is launched). The typical corner misses by 0.052 ns on 5 endpoints of an MBIST address counter. Hold repair after the tree did not reach these paths at the fast corner.
     - serious
     - Hold is repaired at the fast corner with the chains in, after the tree as before and now again on extracted wires in the ECO stage (P11-5).
     - run P13: -0.036 ns on 1 endpoint at the fast corner, left by the ECO stage's reroute (open)
   * - P11-5
     - The routed database kept every miss in this table, because no stage repaired setup, hold, load or slew after routing.
     - serious
     - An ECO stage (``flow/eco.tcl``, ``make eco``) extracts the routed database, repairs the electrical limits, setup and hold, and routes the changed nets again before finishing.
     - run P13: +0.781 ns of setup outside the chain heads; the stage dropped the router's patches by its write order (open, fixed in the stage)
   * - P11-6
     - Memory data outputs drive up to 97.9 fF against their 64 fF limit on 36 pins, because each capture register stood where its logic pulled it (bank 2's ``A_DOUT[47]`` reaches its register 210 um away). Accumulator 0's ``B_DIN`` pins see 0.777 ns of slew against 0.595 ns, driven by an ``sg13g2_inv_1`` of the clearing gate between the write register and the pin. Repair worked on estimated wires, which routing loaded by up to half as much again.
     - serious
     - An ``sg13g2_buf_2`` stands at every memory data output and takes the long wire, repair keeps 20% of margin on slew and capacitance, and the ECO stage (P11-5) repairs what remains on extracted wires.
     - run P13: SRAM outputs within 64 fF, tdo at 8.25 pF; 23 SRAM input pins over their slew limit (open)
   * - P11-7
     - Sign-off DRC finds 164 markers in the power grid. 80 TV2.a and 80 TV2.b stand where a 10 um TopMetal2 stripe ends on the west core ring near y 1,900 um under a pad strap, whose TopVia2 array over the stripe's own array merged cuts into odd sizes. 4 TM2.bR stand at the 3 um gap between a VDD and a VSS TopMetal2 stripe, where wide parallel lines need 5 um.
     - serious
     - The pad-strap script leaves out its via wherever a stripe's via array already joins the two metals, and the TopMetal2 stripes keep 5 um between them.
     - run P13: the TopVia2 markers are gone; 1 TM2.bR and 2 each of TM1.b and TM2.b remain (open)
   * - P11-8
     - The committed sign-off excerpt of run P11 kept each check's summary line and cut the failing item lines. It hid that twenty checks failed only on pending rows under which nothing failed any more, and the hold miss at the typical corner.
     - minor
     - Each run record keeps every failing item line of the sign-off.
     - runs/p13.rst and its excerpt
   * - P11-9
     - The synthesized netlist counts about 65,000 buffers from the ``buffer -c`` step of the ABC script (124,991 cells against 59,659 logic cells), which ``REMOVE_ABC_BUFFERS`` removes only at the floorplan, so a cell count or area read from the synthesized netlist includes them.
     - minor
     - No change to the flow. Figures from synthesis are given without ABC's buffers, as the core sizing in *geneseo-trk plan*, section Floorplan, takes them.
     - no change
   * - P11-10
     - This document said that the plan was reviewed twice before its RTL was written, but the cases of the second review were taken after the trial RTL existed.
     - minor
     - The text says so.
     - the opening of this document
   * - P11-11
     - CI ran placement with its repair, about 30 minutes, against the specification's aim of about 20 minutes for the flow through global placement.
     - minor
     - CI stops after global placement, with the chains stitched, and runs the floorplan check and the early sign-off on that database. Utilization is judged on the routed database only.
     - CI took 14 min 29 s on a clean clone (commit 233b120)

Review of run P13
-----------------

Each case gives the failing figure of run P13 and its cause, read from the
sign-off's paths, the flow logs and the routed database.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P13-1
     - Setup misses by 4.508 ns in ``func``, ``capture`` and ``mbist`` on the four chains whose first flop is a ``core_clk`` flop. ``smp_data[6]`` reaches ``u_code_sum.middle2[6]``'s SCD pin through seven ``sg13g2_dlygate4sd3_1`` cells (4.4 ns at the slow corner), which hold repair added for ``shift``, where the pin's input delay may be 0 ns against about 2 ns of ``core_clk`` latency at the fast corner. The same cells lie on the sample port's functional path into that pin, bounded at 7.5 ns.
     - serious
     - A head retiming flop (``sg13g2_sdfrbpq_1`` on the inverted head clock) takes the pin at the falling edge and feeds the head, so no hold delay is needed, and its scan enable comes straight from the pad. The flow's setup exception on sample pins into scan inputs is removed, so the flow repairs the path into the retiming flop against the port budget. *geneseo-trk plan*, section Test, describes it.
     - run P14: setup +0.499 ns in every mode, its worst path ``smp_data[5]`` into ``scan_retime_5`` against the 7.5 ns bound
   * - P13-2
     - Setup in ``shift`` misses by 0.788 ns on 32 TCK scan-enable pins. ``scan_en`` reaches them through the nine delay cells and then up to 60 ``sg13g2_buf_2`` stages in a row, which the resizer's fanout repair strung from 1,209 buffers, each driving seven pins and the next stage: 25 ns from the pad to the last pins.
     - serious
     - ``scan_en`` is distributed by a tree built after global placement (``flow/scan_enable_tree.tcl``): clusters of at most eight pins by place under ``sg13g2_buf_4``, then ``sg13g2_buf_8`` stages up to one ``sg13g2_buf_16`` beside the pad, five levels in all, with the delay cells between the pad and the root.
     - run P14: setup met in ``shift`` at every scan-enable pin; 7,909 of them driven through buffers only
   * - P13-3
     - 23 SRAM input pins exceed their 0.595 ns slew limit after the ECO stage (bank 1's ``A_ADDR[5]`` at 1.473 ns), and one fast-corner hold path misses by 0.036 ns. The resizer put an ``sg13g2_buf_1`` on a straight line to the pin, which legalization left two channels away between the stacked memories, so the routed wire runs around the memories' ends; the reroute's jumpers and antenna diodes add to it. A second repair on run P13's database cleared hold but left 1.06 ns on that pin.
     - serious
     - The ECO stage drives every memory input pin whose driver stands more than 50 um away from an ``sg13g2_buf_2`` just outside the memory edge that holds the pin (945 pins on run P13's database), and where the extraction after routing still shows a slew, setup or hold miss it repairs once more and routes the changed nets incrementally.
     - run P14: no memory pin over its slew limit, hold +0.052 ns; on run P13's database the second repair alone (run E13) gave hold +0.050 ns and setup +0.759 ns
   * - P13-4
     - 19,244 minimum-area misses on Metal2 to Metal4 and the DRC markers that follow from them. The ECO stage wrote its database after its last extraction.
     - serious
     - The stage writes the database before it extracts.
     - run P14: routing rules and DRC clean
   * - P13-5
     - 2 TM1.b and 2 TM2.b markers where a pad strap meets the ring: the strap search kept clear of the other supply net only, so straps stood 0.38 to 2.32 um from stripes of their own net and left notches. 1 TM2.bR marker: a signal wire on TopMetal2 ran 320 um at 3.16 um from a 10 um stripe, where the router keeps only its own 2 um.
     - minor
     - Straps keep the clearance to shapes of both nets unless they merge with their own net's shape, and routing obstructions keep signal wires 5 um from every TopMetal2 supply shape over 5 um wide and 50 um long.
     - run P14: DRC clean
   * - P13-6
     - Utilization reaches 50.58% of the 1,965.60 um core, sized with run P11's growth of 1.52, against 53% +/- 2.
     - minor
     - The core is sized with run P13's growth of 1.44: 1,935.36 um, die 2,662 um (7.086 mm2).
     - run P14: 52.51%, die 7.086 mm2
   * - P13-7
     - The Activ and Metal1 density windows of 800 um at (1,600, 1,600) and (1,600, 400) um reach 23.9% and 24.1% against 25%. The first holds the keep-out, which stays empty for the process monitor.
     - minor
     - Half-width fill tiles in what the full tiles leave were tried and gave +0.05% (run F13). No change was kept; the keep-out stays empty.
     - run P14: on the 1,935.36 um core the sign-off's density deck finds no window under its limit

Review of the scan changes after run P13
----------------------------------------

The head retiming flops and the scan enable tree change the scan architecture,
so the changed plan was reviewed again by a reader who had only the
requirements, the architecture and the plan. The reader worked through the
first and last shift cycles around each kind of capture, the functional and
self-test modes, each clock domain a chain can start in, and the setup and hold
of the retiming flop and the head at both corners.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The plan said that a retiming flop adds no shift cycle, which holds only if a falling ``core_clk`` edge follows the tester's first scan bit before the first shift edge. After a capture that pulses ``tck`` or ``smp_clk`` alone, ``core_clk`` stays low, so the retiming flop still holds the tied 0 and the first bit of the load is lost on the retimed chains.
     - serious
     - The retiming flop is the first scan cell of its chain, a trailing-edge cell: in each shift cycle it takes the bit that the tester applies after that cycle's rising edge, and the head takes it at the next one. Retimed chains have one more cell, and a load takes 989 shift cycles. The gate-level scan simulation loads a pattern, captures with ``tck`` alone, and unloads, and the old count of 988 cycles fails it.
     - ``scripts/gate_scan.py`` on the netlist after the clock tree of a development run (989 cycles pass; 988 fail on chains 4 to 6); run P14
   * - S-2
     - The plan said that no functional path of the sample port ends at the retiming flop. Its SCD pin is on the sample port's path in the functional modes, bounded at 7.5 ns, which 5.5 ns of input delay, the pad and the setup time nearly fill.
     - moderate
     - The plan says that the path is timed, and the flow repairs it against that bound, since the setup exception on sample pins into scan inputs is gone. The flop stands beside its chain's head at the west edge.
     - development run after the clock tree: +0.45 ns; run P14 sign-off: +0.499 ns, the worst setup path of the chip
   * - S-3
     - The reader estimated that 5% derates on the 4.6 ns of scan enable delay and the 4.2 ns of clock latency take 0.44 ns, more than the 0.3 ns of margin to which the delay cells are sized.
     - none
     - No change. The delay cells are sized on the flow's own timing, which carries the 5% derates early and late at the slow and fast corners, so the 0.3 ns is margin on top of them. Routing can still move it, and the ECO stage repairs hold on extracted wires.
     - run P14 sign-off: hold met in ``shift`` at every corner
   * - S-4
     - The protocol did not state the clock's high time, the cycle in which ``scan_en`` rises after a capture, or that the bench drives the scan inputs at 16 ns only.
     - minor
     - *geneseo-trk plan*, section Test protocol, gives 50% duty (20 ns high) in shift, and ``scan_en`` rising in the cycle before the first shift edge and staying high through the last shift cycle. The bench also runs with the inputs at 1 ns after the edge. It has no routed delays, so hold at the retiming flop rests on the sign-off's timing.
     - ``tests/gate`` (16 ns and 1 ns cases)

Review of run P14
-----------------

Each case gives a failing figure of run P14 or of its sign-off configuration,
and its cause, read from the sign-off's report, the clock report and the
routed database.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P14-1
     - Clock slew at the typical corner over 150 ps on 9 of 7,928 sinks (worst 175.72 ps). Six ``u_smp_port.spacing`` registers hang on ``clkbuf_5_24__f`` of ``smp_clk`` 480 um away, and two accumulator registers on ``clkbuf_7_41__f`` of ``core_clk`` 250 um away. The clock stage buffered sinks over 0.19 ns at the slow corner on wires estimated from placement, which these passed; their routed wires were longer.
     - serious
     - The clock stage's target is 0.16 ns at the slow corner, and both ECO rounds buffer every sink over 0.19 ns at the slow corner on the extracted wires (commit 49e3c8b). *geneseo-trk plan*, section Clock trees, gives the reason.
     - run E14 (ECO stage alone on run P14's database: 112 ps, own report); run P15 sign-off: 105.64 ps, no sink over
   * - P14-2
     - The crossings check failed on the chain-end entry, which named the register-ring flops that ended the chains in run P13. Stitching by place moves the chain ends whenever placement changes.
     - moderate
     - The entry names the register ring's flops as a group (``u_core.u_reg_ring.*``) and the TAP's ``idcode_shift``, in ``shift`` and ``capture`` (commit b7cc777).
     - run P14 ``--only crossings`` rerun; run P15 sign-off: crossings 20 of 20
   * - P14-3
     - Five checks (slack, electrical, routing, drc, record) failed only on pending rows of run P13 under which nothing failed any more.
     - minor
     - The pending list is brought to the open items before each closing run; run P15 began with it empty.
     - run P15 sign-off: SIGNOFF PASS with an empty pending list
   * - P14-4
     - The plan's skew targets are missed: ``core_clk`` registers spread 0.586 ns at the slow corner against 0.5 ns, ``smp_clk`` registers 0.467 ns against 0.35 ns.
     - minor
     - Not fixed. Setup and hold, which the targets protect, are met in every mode with +0.49 and +0.052 ns, and the sign-off's skew limits on the port registers are met. Run P15 spreads 0.516 and 0.450 ns.
     - open: ``runs/p15/clock_report.txt``

Review of the clock gating
--------------------------

The gating plan (*geneseo-trk plan*, sections Clock gating, Workload power and
Test) and the gated RTL of commit eb54961 were read against release 1.1 by a
reader who had no part in them, with the requirements and the plan. The reader
ran small Verilator benches of the squarer, loop engine, bank control and pass
scheduler, and read every changed register block. No flow, timing or
gate-level run stood behind the review.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - ``clearing`` in the squarer and ``initializing`` in the loop engine reset to one behind gates whose enable is the flop itself. The bench drives ``rst_n`` low from time 0 on a simulator that starts at zero, so neither flop sees a reset edge or a clock: both leave reset at 0, ``init_done`` rises at once and the 256-cycle clear of the accumulators and loop state never runs. The bench passes only because its memory models start at zero.
     - serious
     - Every new gate takes its flops' own reset into its enable (``enable | ~rst_n``), as the lane gates do, so that every gate is open while its domain is in reset (commit eaaace7).
     - Verilator bench of the squarer and loop engine with ``rst_n`` low from time 0: ``clearing`` and ``initializing`` are 1 at release and fall after 256 cycles
   * - G-2
     - In a simulation that starts from random states with ``rst_n`` already low, a gated register gets neither a reset edge nor a clock and leaves reset with its random value. A random start of ``bank_ctrl`` fired its pointer assertions at the first edge after release for three seeds.
     - serious
     - As G-1. The reset crossing of test mode (``rst_n`` straight to a gate's GATE pin, ``shift`` and ``capture``) covers every gate.
     - the sign-off's gate simulation from three random starts; the same Verilator bench
   * - G-3
     - The plan's tree settings (levels balanced across gates, leaf buffers sized to their loads, a bounded balancing correction) were not in the flow, whose balancing would pad every group with ``sg13g2_buf_8`` strings up to the latest nested lane group.
     - serious for the power goal
     - The clock stage of the flow (see *geneseo-trk plan*, section Clock trees).
     - the clock stage's log and clock report of the first gated run
   * - G-4
     - The shift-mode hold exception at GATE pins named every gate, so hold from ``tck`` registers to ``tck`` gates was excepted in shift as well, and a guard on an empty list would have hidden an exception that matches nothing.
     - minor
     - The exception names the GATE pins of the gates clocked by ``core_clk`` only, with no guard (commit eaaace7).
     - the sign-off's exception and slack checks in ``shift``
   * - G-5
     - The enables of the control and gain registers and the seed words in the control registers are decoded from ``tck`` registers of the register ring, ANDed with the core's request strobe. A latch gate that closes on a hazard would clock a whole 32-bit group.
     - minor
     - No change. The decode is the same logic that drove the multiplexer selects of release 1.1, and a select that settles wrongly at the edge loads a wrong value just as a latch that closes on it does. The request is held by the TAP from before the strobe until after the response, so the decode is steady whenever the strobe is high.
     - the sign-off's crossing check (qualified request)
   * - G-6
     - Some enables are wider than a shallow decode: the pass scheduler's ``take`` (from five units), the loop engine's ``port_load``, ``total_clear`` and ``engine_select_load``, and the divider's halves, which depend on a 17-bit sum. Each has 0.3 to 0.5 ns less than it had as a select.
     - minor
     - Judged at placement and after the clock tree from the worst paths into GATE pins at the slow corner. An enable that fails gets its sources registered, never a retimed enable.
     - run P16 after the clock tree
   * - G-7
     - ``scan_en`` ports on the four SRAM wrappers and the MBIST controller are read by nothing.
     - minor
     - Removed (commit eaaace7).
     - lint in the sign-off's RTL checks
   * - G-8
     - The equivalence run takes each gate as a load enable, so it cannot see whether a gated flop is clocked in reset (G-1 and G-2). The response register of the control registers is equal only while one request is in flight, which induction from an unreachable state does not know.
     - minor
     - Reset behaviour is covered by simulation (G-1, G-2). The equivalence run's handling of such registers is given with its figures in the run record.
     - ``make equiv``

Review of run P17
-----------------

Each case gives a failing figure of run P17's sign-off, the first of the gated
design, and its cause, read from the sign-off's report, the ECO log and the
routed database.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P17-1
     - Setup at the slow corner -0.181 ns in ``func``, ``capture`` and ``mbist`` on 7 endpoints, from ``u_core.u_ctrl_regs.power_shift[0]``, clocked behind the control registers' gate at 3.856 ns, to the squarer's ``write_data``, clocked about 0.6 ns earlier. The ECO's second repair read +0.091 ns with its new nets on wire-load models and stopped.
     - serious
     - The ECO repair after routing repeats while the extracted database misses, at most three times, each round with 0.15 ns more setup margin (commit 85e8dba). The spread of the tree that set the path up is not fixed.
     - open: the next full run
   * - P17-2
     - Fanout 16 against 8 at seven root buffers of small gated clock nets, under which the tree builder hung sixteen leaves.
     - serious
     - Every clock net over eight loads is split by place under buffers of its own after the tree (commit 85e8dba).
     - run P16 clock stage C5: 14 buffers, no clock net over 8 loads; the next full run
   * - P17-3
     - Slew 0.610 ns against 0.595 ns at ``u_core.g_bank[2].u_sram.u_macro/A_DIN[6]`` at the slow corner, left by the ECO's second repair.
     - moderate
     - As P17-1: the repeated repair takes the pins over their limit on the extracted wires again.
     - open: the next full run
   * - P17-4
     - The ``core_clk`` registers spread 1.245 ns at the slow corner against the plan's 0.5 ns, ``smp_clk`` 0.537 ns against 0.35 ns.
     - moderate
     - Not fixed. Hanging the gates by their branches leaves the lane gates' registers 0.6 ns late with the gates on the root net, and splitting the lane gates or a trunk ahead of the other groups did not narrow it (run P16).
     - open: ``runs/p17/clock_report.txt``

Review of revision 2
--------------------

The change of revision 2 was reviewed before its ECO ran, by a reader who had
no part in it and got the requirements, the plan, the interface manual and the
patched RTL. The reader worked each case on the RTL with a bench of two lanes,
the squarer and the control registers. That review saw the table loaded from
the lane's mark flag one cycle after the crossing. The load was then moved to
the snapshot, three cycles after the crossing, so that no lane flop takes the
name of a new output in synthesis, and rows R2-1 and R2-8 are answered for
that design.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A CONTROL write that lands in the crossing cycle is latched with the old enable but loaded into the table with the new ``power_shift``, so enable and shift of one write apply at different crossings.
     - low
     - Kept, and stated: the shift is taken with the snapshot, three cycles after the enable. A write that updates CONTROL in the snapshot's cycle is not seen by that opening; one in the crossing cycle or the two after it gives its shift to the epoch that opens and its enables to the next (*geneseo-trk interface*, Epoch scale).
     - revision 2 bench run ``rescale``: a write on the load edge of channels 8 and 9, and one a cycle before the load of channels 0 and 1
   * - R2-2
     - Lanes and arms: a mark word holding dumps of both parities, a prompt on both ports, early and late of different epochs issued together.
     - none
     - No fault: each port selects its entry at the product stage from the dump's own parity and channel.
     - run ``rescale``: channel 3's mark word holds dumps of both parities; model test of the split word
   * - R2-3
     - ``rst_n`` in mid-epoch and the first ring access after it.
     - none
     - No fault: the table clears, the enables are zero, and the first crossing writes the entry before any dump. Requests are dropped until the initialization ends.
     - run ``rescale``: reset with all channels tracking, an update on the last edge before the ring accepts (dropped) and on the first (completed)
   * - R2-4
     - A disabled channel, a channel enabled at a mark, a re-seeded channel.
     - none
     - No fault: a disabled channel writes its entry at every crossing and never dumps; a seed keeps the parity and writes no entry.
     - run ``rescale``; model test of a write between the passes of the mark bank
   * - R2-5
     - The ECO must map the new flops to scan flops and spread them over the chains, or the chains end more than 2% apart and 136 flops stay off them.
     - moderate
     - The ECO stage swaps them to ``sg13g2_sdfrbp_1`` and stitches them in shares of 17 or 18 per chain, each on the nearest scan enable branch.
     - ECO run E20: scan insertions; the revision's own checks ``scan_description``, ``scan_enable`` and ``gate_scan``
   * - R2-6
     - Hold from ``power_shift`` into the table and from the lane's flops into the new gate enables.
     - none
     - No fault on the RTL; hold repair of the ECO takes any shortfall.
     - revision 2 sign-off: hold in all four modes at the fast corner
   * - R2-7
     - The plan gave the 40 new clock sinks no hang point; a gate hung on a queue gate's net would put its flops ahead of the earliest register and widen the spread.
     - moderate
     - New flops hang on the nearest register leaf of the core clock tree with room, new gates on the nearest leaf where release 1.2 hung its gates, and the revision's own clock check bounds the ``core_clk`` spread by that of the database the ECO starts from: release 1.2's 1.3292 ns (run P19), and 1.3246 ns since the core ring stands 5 um apart (run P21).
     - own check ``clock_limit`` on the revision's clock report
   * - R2-8
     - The plan's stage count for the load margin was wrong.
     - low
     - Counted again for the snapshot: the table is written at least four cycles before the new epoch's first dump reaches the product stage.
     - run ``rescale`` fails with a load one cycle late (a scratch change of the RTL)
   * - R2-9
     - The revision 2 bench, model and self-test manual were release 1.2's, so the bench failed on the IDCODE and no test reached the table.
     - serious
     - Patches of the bench, the model and the manual in ``eco/``, and the new case ``rescale``.
     - revision 2 bench (eleven runs), model tests, ``gate_mbist`` with the revision's manual
   * - R2-10
     - Release 1.2's worst path ran from ``power_shift`` through a select tree shared by both ports; re-driving it from one ``term_shift`` would give port 1 the shift of port 0.
     - low
     - Each port's shifter takes its select from its own ``term_shift``; the patch copies or rewires the shared tree per port, and equivalence proves the result.
     - revision 2 sign-off: equiv against the resynthesized RTL
   * - R2-11
     - The statement that both revisions agree when ``power_shift`` is written while no channel is active was loose about "active".
     - none
     - Reworded in the interface manual: no channel's epoch in progress active.
     - the six cases of revision 1 pass unchanged on revision 2
   * - R2-12
     - The 4-bit table entries break the plan's rule of gating only groups of at least eight bits.
     - low
     - Stated in Clock gating: an entry is idle for a whole epoch and one gate costs less than four multiplexers.
     - the revision's gate table
