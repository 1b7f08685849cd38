Design review
=============

The plan was reviewed twice before its RTL was written, by readers who had only
the requirements and the plan. Each finding below is a concrete case that
fails, with the fix now in the plan and the test or run that covers it. Bench
runs are named as in *Verification*; "flow check" is the floorplan and scan
check that runs after placement in CI.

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
