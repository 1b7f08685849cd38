geneseo-trk plan
================

geneseo-trk is a 16-channel L2 codeless carrier and code tracker for a
dual-frequency survey receiver. It recovers the L2 carrier phase and code delay
of the encrypted P(Y) signal by semi-codeless tracking: the local P code is
wiped off, each early, prompt and late arm is integrated over one W-chip
interval, and the squared sums drive a half-wavelength carrier loop and an
early-minus-late power code loop. It is one flat chip with 50 pads in IHP
SG13G2, clocked at 133 MHz at the slow corner (1.08 V, 125 C).

Samples enter on the west side at 81.84 Msps and are written into four sample
banks. ``LANES`` correlator lanes read each full bank once per pass and serve
the 16 channels in turn. A shared squarer adds the squared arm sums into two
epoch-buffered accumulators, and a loop engine closes the loops once per epoch
and writes the measurements. The host reaches configuration, aiding and
measurements through the TAP. Ports, registers and the host's view are in
*geneseo-trk interface*.

Arithmetic of one channel
-------------------------

Everything in this section is exact integer arithmetic, and the reference
model in ``model/`` implements it as written. ``x >> n`` on a signed value is
an arithmetic shift (floor division by 2^n). "mod" gives a non-negative result.

Carrier NCO
~~~~~~~~~~~

The carrier NCO holds a 32-bit phase ``phase`` in cycles times 2^32 and a 32-bit
rate ``rate_c`` per sample. For sample ``k`` (0 to 7) of a word, with
``M_k = k * rate_c mod 2^32``:

* ``p_k = (phase[31:16] + M_k[31:16]) mod 2^16``, and the table index is
  ``idx_k = p_k[15:12]``.
* After the word, ``phase = (phase + 8 * rate_c) mod 2^32``.

The tables hold ``C[i] = round(7 cos(2 pi (i + 0.5) / 16))`` and
``S[i] = round(7 sin(2 pi (i + 0.5) / 16))``:

===== == == == == == == == == == == == == == == == ==
i     0  1  2  3  4  5  6  7  8  9  10 11 12 13 14 15
C     7  6  4  1  -1 -4 -6 -7 -7 -6 -4 -1 1  4  6  7
S     1  4  6  7  7  6  4  1  -1 -4 -6 -7 -7 -6 -4 -1
===== == == == == == == == == == == == == == == == ==

Carrier wipe-off rotates each sample by minus the NCO phase:
``I'_k = I_k C[idx_k] + Q_k S[idx_k]`` and ``Q'_k = Q_k C[idx_k] - I_k S[idx_k]``,
each within -112 to +112.

Code NCO and arm offsets
~~~~~~~~~~~~~~~~~~~~~~~~

The code NCO holds a 32-bit fraction ``f`` of the prompt chip ``n`` and a rate
``rate_k`` in chips per sample times 2^32. Rates from 2^28 to 3 * 2^28 (0.0625
to 0.1875 chips a sample, nominal 2^29) are supported, and the host keeps every
enabled channel's rate in that range (*geneseo-trk interface*, Host timing
rules). For ``k`` from -1 to 7, with exact products:

* ``ofs_P(k) = floor((f + k * rate_k) / 2^32)``
* ``ofs_E(k) = floor((f + k * rate_k + 2^31) / 2^32)``
* ``ofs_L(k) = floor((f + k * rate_k - 2^31) / 2^32)``

Each lies in -1 to +2. The early arm leads the prompt by half a chip and the
late arm lags it by half a chip. Sample -1 is the last sample of the previous
word expressed in this word's frame.

After the word, ``S = f + 8 * rate_k``, the prompt chip advances by
``adv = floor(S / 2^32)`` (0, 1 or 2) and ``f = S mod 2^32``.

P-code generator
~~~~~~~~~~~~~~~~

The generator follows the X1A, X1B, X2A and X2B shift registers of IS-GPS-200,
section 3.2.1.3 and 3.3.2.2. Each is 12 stages, stage ``s`` in bit ``s - 1``; a
shift moves stage ``s - 1`` into stage ``s`` and the feedback into stage 1, and
the output is stage 12.

.. list-table::
   :header-rows: 1

   * - Register
     - Feedback (stages)
     - Initial (hex)
   * - X1A
     - 6, 8, 11, 12
     - 248
   * - X1B
     - 1, 2, 5, 8, 9, 10, 11, 12
     - 554
   * - X2A
     - 1, 3, 4, 5, 7, 8, 9, 10, 11, 12
     - 925
   * - X2B
     - 2, 3, 4, 8, 9, 12
     - 554

With these values the first twelve chips of the week for satellites 1 to 10
are 4444, 4000, 4222, 4333, 4377, 4355, 4344, 4340, 4342 and 4343 in octal, as
in IS-GPS-200, Table 3-Ia; the model's unit test holds the generator to them.

The state is the registers, their chip counters ``a1``, ``b1``, ``a2``, ``b2``,
the X1 chip count ``t`` and the X2 chip count ``u``. One step takes the
generator from chip ``g`` to ``g + 1``:

* X1: if ``t = 15,344,999``, then ``t = 0`` and X1A, X1B, ``a1``, ``b1`` return
  to their initial values. Otherwise ``t = t + 1``; X1A returns to its initial
  value with ``a1 = 0`` if ``a1 = 4,091``, else shifts with ``a1 = a1 + 1``;
  X1B holds if the new ``t`` is 15,344,657 or more, else returns to its initial
  value with ``b1 = 0`` if ``b1 = 4,092``, else shifts with ``b1 = b1 + 1``.
* X2: if ``u = 15,345,036``, then ``u = 0`` and X2A, X2B, ``a2``, ``b2`` return
  to their initial values. Otherwise ``u = u + 1``; X2A holds if the new ``u``
  is 15,345,000 or more, else resets at ``a2 = 4,091`` or shifts as X1A does;
  X2B holds if the new ``u`` is 15,344,657 or more, else resets at ``b2 =
  4,092`` or shifts as X1B does.
* The history shifts up and takes the new X2 output, ``X2A[12] xor X2B[12]``,
  into bit 0.
* The new chip is ``X1A[12] xor X1B[12] xor hist[prn]``, and it enters the
  window at bit 3 while the window shifts down.

The generator stands at chip ``n + 2``, so the window holds chips ``n - 1`` to
``n + 2``. A word with ``adv`` of 2 steps the generator twice in its one cycle.
The week's end is not modelled: a channel that crosses it must be seeded again.
The prompt chip count modulo 20, ``w``, advances with the generator:
``w = (w + adv) mod 20``.

Code wipe-off and W-chip prefilter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For arm ``a`` and sample ``k``, the chip is ``window[ofs_a(k) + 1]``; a chip of
0 keeps the sample and a chip of 1 negates it. The arm's W-chip interval closes
at sample ``k`` (0 to 7) when ``ofs_a(k) > ofs_a(k - 1)`` and
``(w + ofs_a(k)) mod 20 = 0``: sample ``k`` is then the first sample of the
next interval. An arm closes at most once in a word, and a lane can close all
three arms in one word.

Each arm keeps an open sum, 16-bit I and Q. In a word where the arm does not
close, the eight wiped samples are added to it. In a word where it closes at
sample ``s``, the open sum plus samples 0 to ``s - 1`` is dumped, and samples
``s`` to 7 become the new open sum. A wiped sample lies within +/-80, and at
the slowest supported code rate an interval has at most 321 samples, so a sum
stays within +/-25,680 and never wraps.

Epoch parity and snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~

A channel's dumps go to one of two accumulator sets, selected by its epoch
parity. An epoch mark at sample ``j`` of word ``m`` of a bank switches the
parity of every channel as its pass crosses it: a dump at sample ``s`` of word
``m`` takes the new parity if ``s >= j``, and every later word takes it too.
At the crossing the lane also:

* sets the first-dump flag of all three arms, so that the first dump of each arm
  writes its accumulator word with the old word taken as zero;
* latches the channel's enable from CONTROL, so a channel is active for whole
  epochs only, and an inactive channel dumps nothing;
* sends a snapshot to the loop engine: the carrier phase
  ``(phase + j * rate_c) mod 2^32``, the code fraction ``(f + j * rate_k) mod
  2^32``, the prompt chip ``(t - 2 + ofs_P(j)) mod 15,345,000`` and the flags
  ``active`` and ``seeded`` of the epoch that closes.

An inactive channel's NCOs, code generator and snapshot run as for an active
one, so words 7 to 9 are written for all 16 channels at each crossing.
``seeded`` is set when the lane takes a seed and cleared at the next crossing.

Squarer and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~

For a dump ``(I, Q)`` with shift ``S``, the value of ``power_shift`` as the dump's
term is shifted on revision 1, and the value kept for the dump's channel and
parity on revision 2:

* prompt: ``Re += (I*I - Q*Q) >> S`` and ``Im += (2*I*Q) >> S``
* early: ``E += (I*I + Q*Q) >> S``; late: ``L += (I*I + Q*Q) >> S``

Each addition saturates to the signed 32-bit range. Accumulator 0 holds Re at
slot 0 and E at slot 1, accumulator 1 holds Im at slot 0 and L at slot 1, at
address ``{parity, channel, slot}``; slots 2 to 7 are left at zero.

With 3 LSB rms of noise in I and Q, a wiped sample has about 21 LSB rms per
component and a 160-sample dump about 266, so ``I*I + Q*Q`` averages about
141,000. At the default shift of 8 an early or late power then grows by about
551 a dump, or 2.8 x 10^8 a second at 511,500 dumps a second, and reaches 2^31
after 7.6 s. The longest epoch is therefore 7 s at the default shift, and each
step of ``power_shift`` doubles it. A full-scale input saturates within
milliseconds at any useful shift, so the host chooses ``power_shift`` for its
epoch and signal level, and a saturated sum is reported as ``saturated``, with
the epoch's measurement not valid.

Epoch scale of revision 2
~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1 takes ``S`` from CONTROL as each dump is squared. Revision 2 takes
it from a table in the squarer with one 4-bit entry for each channel and parity,
32 entries in all, written with ``power_shift`` when the channel's pass crosses
the mark (see *geneseo-trk interface*, Epoch scale).

* Each lane signals the opening with the snapshot that it sends to the loop
  engine three cycles after its crossing, which gives the channel, and a new
  flop beside the snapshot flags gives the parity of the epoch that opens.
  Both lanes can open an entry in the same cycle, always of different
  channels. The enable is latched at the crossing itself, so the shift is
  taken three cycles after the enable (see *geneseo-trk interface*, Epoch
  scale, for a write between the two).
* Each entry has its own clock gate, enabled by the opening, so that its four
  flops take ``power_shift`` on that edge and hold it for the rest of the
  epoch without a hold multiplexer. A CONTROL write that lands on the same edge
  is therefore not seen by that opening.
* The entry is selected by the dump's ``{parity, channel}`` at the product
  stage and registered beside the term, so each port's shifter takes its
  select from its own ``term_shift`` flop and not from CONTROL. The path from
  that flop through the shifter and adder to ``write_data`` replaces release
  1.2's worst setup path, which started at CONTROL's ``power_shift``. The table is written at the end of
  the snapshot's cycle, at least four cycles before the new epoch's first dump
  can reach the product stage (lane stages 3 to 5 and output, queue, issue,
  product).
* The lane's opening signal is the snapshot and not its own mark flag: a new
  output that only repeated an existing flop would give that flop the output's
  name in synthesis, and the register names must match for the ECO.
* Keeping one entry per channel would not serve: the mark word can hold dumps
  of both parities, issued to the two squarer ports in the same cycle, and the
  closing epoch's last dumps are still in the lane pipeline and the squarer
  queue when the next epoch opens.

The change adds 138 flops (128 in the table, 8 beside the terms and one in each
lane), 32 clock gates, the decoder of the two openings and two 32-to-1
selections of four bits.
The table resets to zero. No dump reads an entry before the snapshot that
writes it, since every channel opens an epoch before its first dump after a
reset. The new flops are scan flops, stitched into the eight chains in equal
shares, and the new gates and flops hang on the leaves of the core clock's
register tree next to them (see ECO of revision 2).

ECO of revision 2
~~~~~~~~~~~~~~~~~

Revision 2 is made on release 1.2's routed and filled database, whose RTL,
constraints and flow stay as they are. Since the core ring's lines stand 5 um
apart (section Power), that database is main's, built by the same flow with
the wider ring (run P21); the stage has not yet run on it. The build copies the RTL, the model,
the bench and the self-test manual and applies the patches of ``eco/`` to the
copies. The patched RTL goes through release 1.2's synthesis unchanged.
``scripts/eco_patch.py`` then compares the two synthesized netlists endpoint by
endpoint. An endpoint whose cone differs only in structure is proven equal by
a SAT check and keeps its start logic, since the two syntheses map the flat
design differently in places that the change never touched (3,776 of the
3,844 endpoints that differ in structure). A start gate whose new function
differs only in its inputs is kept and rewired. What remains is the patch:
879 gates, 138 flops and 32 clock gates added, 421 start pins moved and 436
start cells left without a load.

Release 1.2's synthesis merged lane 1's ``part_second_i3[11]`` into its equal
twin ``part_second_q3[11]``, which revision 2's synthesis keeps apart. The
patch first took the two as one register, and run E28's sign-off then found
the twin without a partner of its name, and the 22 registers that read it
(``run_i4[33]`` to ``run_i4[54]``) different in equivalence. Run E29 gave
such a register a flop of its own and took the cones that read it from the
new netlist (993 gates, 139 flops and 32 clock gates added, 534 start cells
left without a load); its equivalence check passed. Since then the register
is split from its twin instead: it takes a flop of its own on its twin's
input, and each start load of the twin whose fan-out reaches only registers
that read the split register in the new netlist moves to it; a start gate
that serves both is copied onto the new flop's side, up to eight gates deep.
On the two syntheses this gives 890 gates (879 and 11 copies), 139 flops and
32 clock gates added, 433 start pins moved and 436 start cells left without
a load, and the patch's own check finds the patched database equal to the
new netlist at every endpoint (probe E29c); it has not yet been through the
ECO stage. The goals below stay as they were set from the first patch.

``flow/rev2_eco.tcl`` applies it to the start database:

* The metal fill and the filler cells come out. Every start cell keeps its
  place, and the new cells start at the mean of the pins they connect, each
  net weighing as one whatever its number of pins (runs E22 to E24), and are
  legalized into free sites with every start cell locked, each new cell
  keeping one free site on either side so that its pins never stand beside a
  start cell's pins and their access vias.
* A new load on a start net joins the branch of that net's buffer tree whose
  driver is nearest, while the branch has fewer than eight loads.
* A new flop hangs on the nearest leaf of the core clock's register tree that
  drives only flops and has room, and a new clock gate on the nearest leaf
  where release 1.2 hung its gates. The tree gains no cell.
* The new scan flops join the eight chains in shares that keep them equal
  (17 or 18 each), each share between two neighbouring core clock flops of its
  chain, and take the nearest branch of the scan enable tree with room; those
  that find none share new branch buffers, eight to one (18 buffers in run
  E24).
* Each new clock gate and its four flops are placed together as a cluster
  into free sites near their common mean, ahead of the other new cells: the
  first flop at the free place nearest the mean, the others nearest it, and
  the gate nearest the mean of its flops, tried from the mean and from eight
  points 30 um round it, keeping the trial with the smallest half perimeter
  plus half its distance from the mean. The other new cells then take the
  mean of their pins again and are legalized round the clusters. Nothing is
  inserted under a new gate. Until run E28 the gate and its flops were
  legalized with the other new cells, its flops stood up to 300 um apart (a
  gated clock spanned 834 um), and each slow clock pin took a buffer, as did
  each slow gate output in the repair rounds: the sign-off's frozen clock
  tree, which admits only the new sinks, failed on those 176 buffers. A probe
  of the stage's placement alone (E29a) put the widest cluster at 179 um and the
  slowest new clock pin at 0.31 ns on the estimates. In run E29 the frozen
  clock tree then failed only on the split register, whose name the table
  gave wrongly, and the sign-off read 8 of the patch's clock pins over its
  limit of 150 ps at the typical corner (up to 243 ps, the two widest
  clusters), since the gate, ``sg13g2_slgcp_1``, the kit's only clock gate,
  drives its flops unbuffered; a cluster must span well under 100 um. The
  clusters also moved the patch's channel selection away from its loads, and
  setup ended at -2.626 ns against run E28's -0.443 ns
  (``runs/e29.rst``).
* Repair of slew, setup and hold works only on new and touched nets. A start
  cell that it resizes takes its own master back, and no start buffer is
  removed. It runs on the placement estimates, and again on the guides'
  parasitics after the incremental global route, each step's changes routed
  again incrementally (run E26), since the ECO's routes pass round the
  memories where the estimates take a straight wire.
* The nets whose pins changed, and the start nets whose Metal1 or Metal2
  wires pass within 0.5 um of a new signal pin (clock nets excepted), are
  routed again by an incremental global route, with TopMetal1 and TopMetal2
  blocked over the memories so that those nets pass round them (run E20's
  routes across them left shorts with the memories' supply pins; blockages of
  Metal4 and Metal5 round the memories' edges, runs E21 and E22, left the
  router adding nets in round after round; ``runs/e22.rst``), and, in a session of its own
  (``flow/rev2_route.tcl``), a detailed route with antenna repair; the
  finishing steps of release 1.2 fill and stream the result with its seal
  ring. The stage runs eight threads.
* As in release 1.2's ECO stage, the routed result is extracted and repaired
  on its extracted wires: up to three rounds (``flow/rev2_repair.tcl``), each
  in a session of its own that reads the extracted parasitics, repairs slew,
  setup and hold misses, and routes the changed nets again in a further
  session. Release 1.2's cells keep their places and masters; setup repair
  runs with them held, so that it sizes the patch's cells and the buffers of
  earlier repair, which are then legalized and routed again with the new
  buffers (run E27's first round, where every standing cell took its own
  master back, undid 105 of its 125 resized cells). The patch's gated clock
  nets are not buffered (run E28 did, see the clusters above). Each net that slew
  repair leaves over its limit, because it resized a release 1.2 driver that
  then took its own master back or found a driver of the patch's already at
  its largest size, takes a ``sg13g2_buf_8`` at its driver (added after run
  E28, where 89 core pins stayed over their limit after three rounds; not yet
  run through a route). No detailed route follows
  an extraction within one session, since the stage's third run stopped on
  DRT-1010 where one did. The first detailed route is a make stage of its own
  (``rev2-detail``), whose result is kept, so that the repair rounds can run
  again without it.

Its own sign-off configuration holds the same limits, a ``[frozen]`` table that
keeps ports, pin shapes and order, the outline, the placement of every start
cell and the clock tree, and these goals, set from the patch before the ECO's
first complete run:

=============== ======= ===================================================
Figure          Bound   Reason
=============== ======= ===================================================
cells_added     1,500   1,049 cells of the patch, up to 450 repair buffers
cells_removed   436     the start cells that the patch leaves without a load
cells_moved     0       no start cell moves
nets_rerouted   3,000   about 1,050 new nets, 421 moved pins and the nets of
                        the new clock, scan and repair connections
=============== ======= ===================================================

Loop engine
~~~~~~~~~~~

When a bank that holds an accepted mark has been processed and its last dump
written, the loop engine updates every channel in channel order. Channel ``c``
is updated after its load in the next bank, and its new rates are written to
its lane-state rate word then, so that they take effect from the second bank
after the mark's bank. For channel ``c``, with ``Re``, ``Im``, ``E`` and ``L``
read from the closed parity:

* ``saturated`` when Re or Im is -2^31 or 2^31 - 1, or E or L is 2^31 - 1.
* ``q15(x, y)`` for ``y > 0`` is ``floor(x * 2^15 / y)`` limited to -32,768 to
  32,767.
* carrier discriminator ``e_c = q15(Im, Re)`` if ``Re > 0``, else 32,767 if
  ``Im >= 0`` and -32,768 if not.
* code discriminator ``e_k = q15(E - L, E + L)``, or 0 if ``E + L = 0``.
* aid ``= (L1_AIDING * 51,066) >> 16``, which is 60/77 in Q16.
* ``CARRIER_INTEG += (e_c * Ki_c) >> 10``, then ``CARRIER_RATE = CARRIER_BASE +
  aid + CARRIER_INTEG + ((e_c * Kp_c) >> 10)``.
* ``CODE_INTEG += (e_k * Ki_k) >> 10``, then ``CODE_RATE = CODE_BASE +
  CODE_INTEG + ((e_k * Kp_k) >> 10) + (((aid + CARRIER_INTEG) * 546) >> 16)``,
  where 546 is 1/120 in Q16, the ratio of code to L2 carrier Doppler.
  ``aid + CARRIER_INTEG`` is taken as a signed 32-bit value, modulo 2^32,
  before the product.
* Words 0 to 6 and the accumulator words are two's complement. ``E - L`` and
  ``E + L`` are formed exactly, without wrapping. The code update uses the
  carrier integrator after its own update. The rates and integrators wrap
  modulo 2^32, and gains are 16-bit unsigned.
* ``lock`` when ``Re > 0``, ``2 |Im| <= Re``, not saturated and not unlocked.
* ``valid`` when the channel was active, not seeded during the epoch, not
  seeded since the mark, and not saturated.

A channel that is not valid keeps its integrators and rates, and only its
STATUS and measurement words (10 to 15) are written. For a channel that was not
active the engine still reads and reports the closed parity's words, which then
hold older sums or zero, with ``valid`` and ``lock`` low. A seed taken after the mark discards
the closed epoch of that channel. At a seed command the engine gives the lane the
seed rates ``CARRIER_BASE + aid`` and ``CODE_BASE + ((aid * 546) >> 16)``. Once
the lane has taken the seed it clears the channel's integrators (words 3 and
4) and writes the seed rates to the lane's rate word and to loop-state words 5
and 6, so an update that runs between the command and the seed's bank leaves
no trace in the new track. A late seed changes no word. ``seed_busy`` clears
when the seed is taken or found late.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``smp_port``
     - smp_clk, core_clk
     - captures samples, packs eight to a word, synchronizes ``epoch`` and marks its word and sample, and hands each word to the core through a toggle handshake
   * - ``bank_ctrl``
     - core_clk
     - writes words into the four banks in a ring, records each bank's mark and restart flag, counts banks and marks, serves the reader and flags overrun
   * - ``pass_sched``
     - core_clk
     - runs the passes over each full bank and reports each processed bank to the loop engine
   * - ``corr_lane``
     - core_clk
     - one channel at a time: NCOs, code generator, wipe-off, arm sums and dumps, snapshot, lane-state load and store
   * - ``squarer``
     - core_clk
     - squares each dump and updates the accumulators; zeroes them after reset
   * - ``loop_engine``
     - core_clk
     - discriminators, loop filters, aiding, measurements and seeds; owns the loop-state port
   * - ``ctrl_regs``
     - core_clk
     - decodes ring requests, holds control, gains, status and the seed buffer
   * - ``tap_ctrl``
     - tck
     - TAP controller, instruction register, IDCODE, BYPASS
   * - ``reg_ring``
     - tck, core_clk
     - RING and MBIST data registers and their crossings into the core
   * - ``mbist_ctrl``
     - core_clk
     - stops the core, sequences ``A_BIST_EN`` and runs the engines
   * - ``mbist_engine``
     - core_clk
     - March C- on one macro

Wrappers hide the kit cells: ``sram_bank``, ``sram_acc``, ``sram_loop`` and
``sram_lane`` each hold one macro with its output register, ``clock_gate`` holds
``sg13g2_slgcp_1``, ``sync_cell`` is a two-flop synchronizer and ``reset_sync``
asserts asynchronously and releases on the clock, passing ``rst_n`` straight
through while ``test_mode`` is high. ``carry_generate`` and ``carry_propagate``
hold one ``sg13g2_a21o_1`` and one ``sg13g2_and2_1``, the nodes of the squarer's
Kogge-Stone adders (``prefix_adder``). Synthesis maps the whole chip against one
delay target, relaxes every path to the slowest one it sees and then folds any
adder it can see into a ripple chain, which left the squarer's 33-bit sums 2.8 to
3.4 ns short. It cannot restructure instantiated cells, so the carry tree
keeps its depth of six.

Memory timing
~~~~~~~~~~~~~

A memory access is presented on the macro pins during cycle ``c`` and sampled at
the edge that ends it. Read data leaves the macro 5.15 to 5.45 ns later at the
slow corner and is captured by the wrapper's output register at the end of
cycle ``c + 1``, so it is available from the wrapper during cycle ``c + 2``.
Nothing else lies between the macro output and that register but one
``sg13g2_buf_2`` at the pin, which the flow places there because the outputs may
drive only 64 fF and the wire to a register placed by its logic loaded 37 of
them with up to 97.9 fF in run P11. ``A_DLY`` and
``B_DLY`` are tied high, and the bit masks are all ones. A wrapper forces every
functional enable low while ``mem_block`` is high.

Pass protocol
~~~~~~~~~~~~~

``pass_sched`` takes the oldest full bank once ``init_done`` is high. For each
pass ``p`` from 0 to ``ceil(16 / LANES) - 1`` it pulses ``pass_load`` with
``pass_index = p`` and the bank's number, mark and restart flag, which stay
steady for the whole bank. Lane ``l`` loads channel ``p * LANES + l``, or stays
idle if that is 16 or more, and raises ``ready`` when done. Once every lane is
ready the scheduler streams the 256 words with ``word_valid``, one a cycle,
then pulses ``pass_store`` and waits for ``ready`` again. After the last pass it
releases the bank and, once the squarer is idle, pulses ``bank_done`` with the
bank's number, mark flag and mark epoch count. ``bank_cycles`` counts cycles from
the first ``pass_load`` to the last ``ready``. On ``halt_req`` the scheduler
finishes the pass in hand, starts no other and raises ``halted``.

Lane protocol
~~~~~~~~~~~~~

A lane's dumps for one word appear together in one cycle on three slots, early,
prompt and late in that order, each with its sum, first flag and parity, and
the lane's channel. The squarer writes each within 8 cycles of that cycle. A
snapshot appears for one cycle when a pass crosses a mark, and all lanes cross
together. The loop engine writes a lane's rate word through ``rate_wr_req``,
which the lane acknowledges in a cycle when its port is free of loads and
stores. A lane compares the seed staging register with each channel it loads:
at the target bank it takes the seed and pulses ``seed_taken``; at a later bank
it pulses ``seed_late`` and loads the stored words. Bank numbers compare modulo
2^16 over half their range.

Lane-state words
~~~~~~~~~~~~~~~~

Channel ``c`` has words ``8 * (c / LANES)`` to ``8 * (c / LANES) + 7`` in lane
``c mod LANES``.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
     - Writer
   * - 0
     - carrier phase [31:0], code fraction [63:32]
     - lane
   * - 1
     - t [23:0], u [47:24], prn [53:48], w [58:54], window [62:59], parity [63]
     - lane
   * - 2
     - a1 [11:0], b1 [23:12], a2 [35:24], b2 [47:36], first flags E, P, L [50:48], seeded [51], active [52]
     - lane
   * - 3
     - x1a [11:0], x1b [23:12], x2a [35:24], x2b [47:36]
     - lane
   * - 4
     - hist [37:0]
     - lane
   * - 5
     - open sums: early I [15:0], Q [31:16], prompt I [47:32], Q [63:48]
     - lane
   * - 6
     - open sums: late I [15:0], Q [31:16]
     - lane
   * - 7
     - carrier rate [31:0], code rate [63:32]
     - loop engine

The initialization sequence writes zero to every word, the rate word included.

Accumulator timing
~~~~~~~~~~~~~~~~~~

The squarer takes every dump into its queue first and issues, oldest first,
one update a cycle to each accumulator. A prompt dump uses both accumulators;
an early and a late dump can issue together since they use one each. An update
reads the old word on port A and is squared while the read is in flight; the
saturating sum is registered and then written on port B from that register, so
the write-data pins are driven straight from flops. A dump waits in the queue
for at most ``2 * LANES - 1`` cycles, and with two lanes the worst word, which
closes all six arms, has its last write exactly 8 cycles after the close, the
specification's limit; an assertion in the squarer checks every dump against
it. Three lanes would take 10 cycles with this pipeline, so ``LANES = 3`` would
need a deeper accumulator schedule. The loop engine's reads use port A only in
cycles with no update issued or queued.

Inside that schedule the squarer keeps its four products in carry-save form
(``square_carry_save`` packs a square into 9 rows, ``product_carry_save`` a
signed 16 x 16 product into 16), so the multiply stage ends before any carry
propagates. For a prompt dump the multiply stage already inverts Q squared and
duplicates the cross product, so the prompt flag drives only two bits after it.
The term stage compresses the two carry-save pairs to one and adds it with a
33-bit prefix adder, and the write stage shifts, adds the old word with a 34-bit
prefix adder and saturates. The queue picks the oldest entry from registered
age comparisons rather than from the ages themselves, and an assertion holds
the two choices equal for every queued pair.

Sizing
------

``LANES`` sets the lane count, from 2 to 3. Two lanes give 1,952.8 Msps of
channel throughput (bench run ``workload``), against 1,309.44 Msps needed, so
two is the setting. The first synthesis of the full RTL (run P1) gave 56,139
logic cells in 741,924 um2, buffers and ties aside, and 6,116 flip-flops. The
pipelining for timing of runs P3 to P7 took it to 59,618 cells in 856,426 um2
with 7,917 flip-flops (run P7), most of the growth in the lanes, whose
accumulators, rate multiples and run sums gained registers. That is 1.9 times
the specification's estimate of 31,000 cells, and two lanes is the smallest
setting, so the design stays at this size. The planned size is therefore 62,000
cells, the estimate corrected to what two lanes measure after synthesis, and the
sign-off's cell limit is set from it. At run P3 each lane was about
15,000 cells, of which a third of the area was its flip-flops (the prefilter
state, the generator window and the pipeline of eight samples by three arms),
the squarer about 7,000 and the loop engine about 8,500. The lane change of
run P7 added 4,736 cells to the synthesized netlist, ABC's buffers included,
against the netlist before it.

In the lane, a word reaches its dump 7 cycles after ``word_valid`` (5 before
run P7), and ``snap_valid`` comes 1 cycle later than before. The open sums of
a pass's last word settle exactly one cycle before the store reads word 5, so
the lane pipeline cannot take another stage without moving the store.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Derivation
     - Value
   * - required rate
     - 16 channels x 81.84 Msps
     - 1,309.44 Msps
   * - lane rate
     - 8 samples x 133 MHz
     - 1,064 Msps a lane
   * - bank fill
     - 2,048 samples / 81.84 Msps, in core cycles
     - 3,327 cycles
   * - bank processing, two lanes
     - 8 passes of 256 words and a state swap
     - 2,232 cycles (67%)
   * - arm close to accumulator write
     - queue, issue, read, sum, write; six arms   8
     - cycles (limit 8)
   * - logic per core stage
     - 7.518 - 0.226 uncertainty - 5% derate - flop clock-to-output and setup
     - about 6.2 ns
   * - sample port
     - 12.219 - 5.5 input delay - 0.367 uncertainty
     - 6.35 ns for pad and capture
   * - TAP output
     - 50 - 22 output delay, from the falling edge to the next falling edge
     - 28 ns for about 6.6 ns of path
   * - scan input and output
     - 40 - 16 and 40 - 18
     - 24 and 22 ns

The bank processing figure is the BANK_CYCLES register in bench run
``workload``. ``TDO`` launches on the falling edge of TCK, and its 22 ns output
delay is taken against the falling edge one period later, where a tester
strobes it. Against the next rising edge the window would be 3 ns, which the
pad pair alone exceeds, so this reading is an assumption of the design and is
stated here.

Every pad port's delays are taken against its clock at the chip's pin, so the
clock tree's latency counts inside the chip, as a board sees it. Run P9 took
them against the mean arrival at the registers, which moved every budget by the
tree's latency (1.93 ns for ``smp_clk`` at the slow corner) and failed the
sign-off's budget check, so the constraints changed after it.

Clocks, modes and crossings
---------------------------

The three clocks are mutually asynchronous in every mode but shift. Crossings
are bounded by ``set_max_delay -ignore_clock_latency`` of at most 7.5 ns with
``set_false_path -hold``, never by clock groups.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - func
     - core_clk 7.518 ns, smp_clk 12.219 ns, tck 50 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - shift
     - all three at 40 ns, in phase
     - ``test_mode`` 1, ``scan_en`` free
   * - capture
     - as func
     - ``test_mode`` 1, ``scan_en`` 0
   * - mbist
     - as func
     - ``test_mode`` 0, ``scan_en`` 0

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Scheme
   * - smp_clk
     - core_clk
     - sample word, mark and flags
     - toggle synchronizer, held word
   * - tck
     - core_clk
     - ring request, MBIST start
     - toggle synchronizer, held request
   * - core_clk
     - tck
     - ring response, MBIST status, core ready
     - toggle synchronizer, held word, acknowledged
   * - core_clk
     - smp_clk
     - ``packer_reset``
     - two-flop synchronizer
   * - pin
     - smp_clk
     - ``epoch``
     - two-flop synchronizer
   * - pin
     - each domain
     - ``rst_n``
     - reset synchronizer

Floorplan
---------

The core is square at 53% utilization of the finished design: the cells after
scan, the clock tree, hold and repair buffers, and the nine macros, over the
whole core with the keep-out included. In run P13 the routed cells covered 1.44
times the synthesized logic (1.239 mm2 for 0.862 mm2, ABC's buffers left out),
so the core side is derived as ``sqrt((1.44 * cells + macros) / 0.53)`` and
rounded up to a whole number of 30.24 um steps (a step that fits the site, row
and track grids). For the frozen RTL that is ``sqrt((1.44 * 0.8617 + 0.7157) /
0.53)`` = 1,921.3 um, rounded up to 1,935.36 um (64 steps), with a die of 2,662
um (7.086 mm2). The clock gates took the enable multiplexers out of the
logic after release 1.1, and the same rule then gave 1,905.12 um and a die of
6.922 mm2 in run P17, under the specification's 7.00 mm2, so the flow holds the
core at release 1.1's 1,935.36 um; run P17's cells would fill about 51.2% of
it. Run P13 sized the core with the 1.52 of run P11, whose flow
buffered scan enable and the chain heads with thousands of hold buffers: 1,965.60
um (65 steps) and a die of 2,692 um, on which run P13 finished at 50.58%. Until
run P11 the factor was 1.35, taken from the placed design
of run P2, and the routed design of run P11 reached 55.76% of its 1,905.12 um
core. Earlier figures follow. In run P3,
780,666 um2 of synthesized cells and 715,722 um2 of macros gave a core of
1,844.64 um, and placement reached 52.2%. The pad ring, bond pads and seal ring
add 362.88 um a side, so the die is 2,571 um. With the RTL at its freeze (run P7), 856,426 um2 of
synthesized cells give a core of 1,905.12 um and a die of 2,631 um, and
placement reached 52.3%. The keep-out is the northeast
square of a fifth of the core side (387.075 um on the 1,935.36 um core),
blocked for cells, pins, wires and straps on every layer. Rows that reach into
it, or end at its south edge, stop at its west edge. On this core the keep-out
starts on a row boundary, and the grid cuts the rail on that boundary at the
keep-out, so cells of the row below it east of the edge would have had one
supply only.

Five of the six 784 um macros stand in one west column in facing pairs, so that
each pair's pins share a channel: the bank channels hold the bank read and write
registers and the sample port at their west mouths. Lane state 0 tops the
column, pins north. The accumulators sit at the east edge, the first level with
lane state 0, and the three face one 130 um channel that holds the lane-state
load and store buffers, the squarer and the read-modify-write. The loop state
sits in the northwest corner and lane state 1 on the north edge beside it, both
with their pins south towards the logic.

================ ========================== =============
Macro            Position from the core's   Orientation
                 southwest corner, run P9
                 (um)
================ ========================== =============
bank 0, 1        (10.08, 11.34), (10.08,    MX, R0
                 230.58)
bank 2, 3        (10.08, 370.44), (10.08,   MX, R0
                 589.68)
lane state 0     (10.08, 729.54)            MX
lane state 1     (446.88, 1,829.52)         R0
accumulator 0, 1 (1,192.32, 657.72),        MX, R0
                 (1,192.32, 922.32)
loop state       (10.08, 1,776.60)          R0
================ ========================== =============

The script places the column from the southwest corner, the accumulators from
the east edge and the loop state and lane state 1 from the north edge, so only
those positions follow the core side.

Three changes were made to the plan's macro table, all from routing. The first
accumulator and its halo closed the east end of the lane-state channel in the
plan's layout, and global routing overflowed there, so the accumulators now
face the lane-state channel. They stand flush with the east edge, which leaves
a gap of more than 200 um beside the north-south spine for routes between the
north of the die and the lanes.

Routes over an SRAM were the second. Global routing counted the gaps between
an SRAM's Metal4 obstructions and supply stripes, and the free Metal5 between
its straps, as tracks, and changed layer in gcells inside the macro. Metal2 to
Metal5 over every macro are therefore blocked while the guides are built, so
that routes cross a macro on TopMetal1 and TopMetal2 only, and the blockages
are removed once the guides are written.

Lane state 1 stood at the top of the column in the plan, across the path of
every route between the lane-state channel and the logic north of it. Detailed
routing of runs R2 and P8 could not fit those routes among the macro's
``VDD!`` and ``VSS!`` stripes and the Metal5 straps over them, and stopped at
255 to 555 markers, every one of them over lane state 1 (367 after 20 rounds
in run P8). Blocking Metal4 and Metal5 over the macros in detailed routing
only moved the markers to TopMetal1. Lane state 1 therefore moved to the
north edge, where only the few pad nets of the north side pass it, and the
lane-state channel opens to the north over lane state 0.

Clock trees
-----------

Each clock enters at its pad on the south (``core_clk``), west (``smp_clk``)
or north (``tck``) side, and the tree builder takes it from there to the
registers with ``sg13g2_buf_8``, a buffer every 200 um and at most eight
sinks a leaf, since the kit's fanout limit of 8 binds the tree too. The leaves
are sized to their loads once the tree is built (Clock gating, below). With buffers
every 100 um (run P11) the register tree of ``core_clk`` was four levels deeper
and spread 0.07 ns more on the same placement.

The builder balances each clock net on its own, which leaves three things to the
flow (``flow/pre_cts.tcl`` and ``flow/clock_balance.tcl``):

* The SRAM clock pins are taken off the net while the tree is built. Left on it,
  they got a small tree of their own that clocked them 1.2 ns ahead of the
  registers around them on run P11's placement, which costs the write paths into
  the macros that much. After the tree each pin gets a leaf buffer of its own
  beside it, fed from the net above the nearest register leaf, so that it sees
  the same stages as the registers around it. Hung directly on a leaf with
  room, two pins of run P12 ended 283 and 305 um from it.
* Clock slew at the sinks must stay under 150 ps at the typical corner. Leaves
  and branch nets whose sinks stood up to 600 um apart put 49 sinks over that
  in run P12, so every sink over 0.16 ns at the slow corner gets a buffer
  beside it (well-driven sinks see 1.45 times their typical slew there). The
  clock stage judges this on estimated wires. At 0.19 ns, the target until
  run P14, 9 sinks that passed it reached 175.72 ps at the typical corner once
  routed: registers on upper branch buffers 250 to 480 um away, whose routed
  wires were longer than the estimate. The target is therefore 0.16 ns, and
  the ECO stage buffers every sink over 0.17 ns at the slow corner again on the
  extracted wires, in both of its rounds (0.19 ns until release 1.1; Clock
  gating, below, gives the reason).
* The registers behind the two lane clock gates (1,802 each) came out 0.8 to
  1.0 ns later than the free registers in run P11. Every branch of a clock is
  grouped by the gate above it. Until release 1.1 each early group got
  ``sg13g2_buf_8`` buffers at its roots, the highest nets that feed no other
  group, until every group's median arrival was within 0.05 ns of the latest,
  seven in series on the free branch in run P15. The gates are now hung on the
  tree by their branches (Clock gating, below), and the buffers at the group
  roots only correct what is left.
* ``scan_en`` reaches 8,018 scan enable pins (7,905 scan flops and 113 clock
  gates in run P16) and must arrive after the clock in
  shift. It is distributed by a tree built after global placement: the pins
  are split by place into clusters of at most eight, each driven by an
  ``sg13g2_buf_4`` at its centre, and the buffers are clustered in the same way
  under ``sg13g2_buf_8`` stages up to one ``sg13g2_buf_16`` beside the pad, five
  levels in all. The resizer's fanout repair had left a string of about 1,200
  ``sg13g2_buf_2`` stages, 25 ns from the pad to the last pins, which missed
  the shift period by 0.79 ns on TCK flops (run P13). Delay cells
  (``sg13g2_dlygate4sd3_1``) go in between the pad and the root once the clock
  tree is built, until the worst hold at those pins has 0.3 ns to spare. Repair
  at the pins would have needed thousands of hold buffers. The head retiming
  flops of the scan chains take ``scan_en`` from the pad's own net, ahead of the
  delay cells.

Clock gating
~~~~~~~~~~~~

Release 1.1 has two clock gates, one a lane, for 7,917 flops. Synthesis turns
every register that loads under a condition into a scan flop with a
multiplexer that reloads its own output, and 3,850 flops are built that way.
They take the clock in every cycle, and the leaves of the tree that feed them
switch with it. A register group is the set of bits that load under exactly one
condition. Every group of at least 8 bits gets a gate of its own
(``clock_gate``, an ``sg13g2_slgcp_1``) whose GATE pin takes that condition, and
the group's registers load unconditionally on the gated clock. Smaller groups
keep their multiplexer. A gate costs 30.8 um2 and 5.0 fF on the clock, about two
flops' clock pins, and each gated flop loses an 18.1 um2 multiplexer, so a gate
pays for itself in area from two bits and in clock power at a little over two
bits that are idle most of the time. Eight bits, one full leaf of the tree, is
the smallest group that takes a leaf buffer off the free clock as well, and
groups below it hold 496 bits in all. Revision 2 adds one exception: each
4-bit entry of the epoch scale table has a gate of its own, because an entry is
idle for a whole epoch and one gate costs less area than four multiplexers.

The groups are taken in order of their power in run P15's instance report.

.. list-table:: Gated groups by unit
   :header-rows: 1

   * - Unit
     - Enable flops, run P15
     - Gates
     - Gated bits
   * - loop engine
     - 5.20 mW, 1,007
     - 32
     - about 1,044
   * - lanes 0 and 1
     - 3.82 and 3.78 mW, 704 and 705
     - 14 each
     - 641 each
   * - control registers, register ring, sample port, pass scheduler, bank control
     - 4.84 mW, 1,081
     - 38
     - about 1,040
   * - squarer
     - 1.21 mW, 233
     - 7
     - 235
   * - MBIST engines with 8-bit addresses
     - in bank control and the accumulators
     - 7
     - 56

The loop engine's base, integral and total registers hold through case
multiplexers, which synthesis counts as plain flops, and they are gated by
their load conditions too. Gates inside a lane sit behind the lane gate and
take its gated clock. Synchronizer stages, the handshake toggles and the TAP
controller keep their clocks. Bits that reset to one stay on the free clock
with their multiplexer, because a simulation that starts from zeros with
``rst_n`` already low gives a gated flop neither a reset edge nor a clock.

A gate's enable has less time than a flop's D. The gate sees the edge ahead of
its own flops by the delay of its subtree, about 0.3 to 0.5 ns at the slow
corner, and its latch needs the enable settled before the clock rises. Enables
are therefore registers or a shallow decode of them, and none is retimed,
since that would change when a group loads. The flow judges the enable slack
at the gates after placement and after the tree, ahead of routing.

Plain pipeline registers that load in every cycle whether their data is valid
or not are not gated in this step. Inside a lane they already stop with the
lane gate outside its passes, which take 67% of the bank time, and a gate
from their valid bit would hold a value where the ungated register reloads
one, which a proof that matches registers by name cannot take.

Function does not change. ``scripts/equiv_gating.py`` proves it between
release 1.1's RTL and the gated RTL: each gate is taken as a load enable on its
flops, the macros and pads are cut into common inputs and outputs, registers
are matched by name, and induction proves every matched register equal with
``scan_en`` low.

The tree builder puts the clock gates on a short tree of their own near the
root and builds each gate's branch from its output, so a gate's flops come out
later than the free ones by the gate and its branch, 0.6 to 0.7 ns for the lane
gates on release 1.1's placement. Its option to balance levels across gates is
obsolete in this tool and inserts nothing. The clock stage
(``flow/post_cts.tcl``) therefore works in this order:

#. Leaves, the tree buffers that drive no other tree buffer, are sized to the
   smallest of ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` whose
   loads see at most 0.12 ns at the slow corner on estimated wires, and never
   above the ``sg13g2_buf_8`` that they were built as. Branch buffers keep
   their size: sized to 0.07 ns as well, they added 1.2 ns of insertion delay.
#. Each gate is hung, through an ``sg13g2_buf_4`` beside it, on the net of the
   tree above it whose arrival lets its own branch end with the registers that
   the tree clocks directly (``hang_gates`` in ``flow/clock_balance.tcl``). The
   net must have room under the fanout limit and lie within 600 um of the gate,
   and a nested gate moves only within the branch of the gate above it. Sizing
   comes first because it moves every arrival.
#. Sinks over the slew target get a buffer of their own (below).
#. What is left between group medians is corrected at the group roots with at
   most 150 buffers for each clock, and the stage reports the count and every
   group that it leaves.

On release 1.1's placement, with its two gates, sizing and hanging took the
clock network from 36.3 to 25.9 mW in the flow's own estimate (typical
corner, default activity), the tree's buffer area from 49,132 to 29,575 um2,
and left no balancing buffer where the stock tree needed eight. The sink
buffers of the slew repair are ``sg13g2_buf_4``. Sinks on branch nets see as
little as 1.18 times their typical slew at the slow corner, so the ECO stage
buffers every sink over 0.17 ns at the slow corner on extracted wires
(0.144 ns at the typical corner).

With the 113 gates of the gated RTL the hanging does not balance the groups.
On run P16's placement 65 of the 106 ``core_clk`` gates were hung, the lane
gates' own registers still ended 0.6 ns after the free ones with the gates on
the root net, the balancing used all of its 150 buffers, and the ``core_clk``
registers spread 1.19 ns at the slow corner on estimated wires, against
0.5 ns. Splitting each lane gate into four copies by place, and a trunk of
buffers ahead of every group but the lanes, each left the spread at 1.19 and
1.24 ns, and neither is in the flow. Setup and hold after the clock stage were
+0.41 and +0.04 ns in every mode, so the spread is left as it stands and
listed as a miss of the plan's target, which the sign-off's setup and hold
checks take path by path.

The routed runs of the gated design bear this out. On run P18's placement in
release 1.1's core, 54 gates were hung and the balancing used 150, 8 and 2
buffers on ``core_clk``, ``smp_clk`` and ``tck``. On the final database of
run P19, which repeats that flow from a clean checkout, the ``core_clk``
registers spread 1.329 ns at the slow corner (2.050 to 3.379 ns), the free
ones among them 0.490 ns, the ``smp_clk`` registers 0.343 ns and the ``tck``
registers 0.254 ns, with setup met by +0.467 ns and hold by +0.051 ns at
sign-off. ``smp_clk`` and ``tck`` meet their 0.35 ns; ``core_clk`` stays a
listed miss. The spread lies between gate groups, whose registers share no
path with most of the others, so it is not re-derived: a group that launches
late into an early one is timed with both arrivals, and the setup margin above
is what is left after it.

The skew target follows from the budgets. A core stage leaves about 6.2 ns for
logic with no allowance for skew, so skew between a late launch and an early
capture comes straight off the slack, and run P11's worst path lost 1.15 ns
that way. Hold at the fast corner has a flop's clock-to-output of about 0.15 ns
and the hold uncertainty of 0.05 ns before repair. The targets are therefore
0.5 ns between any two ``core_clk`` registers at the slow corner (6.7% of the
period), group medians within 0.05 ns, and 0.35 ns within ``smp_clk`` and
``tck``. The sign-off's own check on registers at the pad ports (2% of the
period or 300 ps of the mean) is tighter and holds only for those registers.
``scripts/clock_report.py`` reports insertion delay and skew per clock at the
slow and fast corners from each routed database, and the run records carry its
table.

Power
-----

The core ring is 16 um wide on TopMetal1 and TopMetal2, its VDD and VSS lines
5 um apart, and each of the twelve core supply pads feeds it through one 30 um
strap of its own. On the south and north sides the two lines are TopMetal2
lines wider than 5 um over the whole side, which rule TM2.bR of the SG13G2
layout rules (section 5.25) wants 5 um apart. The ring is not
joined to the pad ring by the grid generator, because those joins reach every
pad cell and cut most of the TopMetal2 stripes off the west and east ring
sides. The mesh is 3 um TopMetal1 and 10 um TopMetal2 stripes at a 60.48 um
pitch. The TopMetal2 stripes were 3 um until run P9, whose routed design
dropped 2.03% on VDD and 2.16% on VSS in the MBIST case below, once the clock
tree's power counted. A pair of 1.44 um Metal4 straps midway between the
TopMetal1 stripes went with that change: their via stacks up to the wider
TopMetal2 closed Metal5 at every strap, and global routing of run P10
overflowed west of the accumulators. Grids rebuilt on run P9's routed database
set the choice, and run P9 gives the table. Metal5 straps cross every
macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripes. The lane-state
macros, 64.36 um tall, get a 45.36 um strap pitch of their own, because the
30.24 um pitch of the others left the ``VDDARRAY!`` band of a macro placed R0
(45.465 to 64.36 um above its pin edge) without a strap.

The limit is 2% static drop per rail at 1.25 times the higher of the tracking
workload and all nine macros in MBIST at once, which is 1.6% (19.2 mV at 1.2 V)
at unit load. Sign-off checks the workload at that figure. ``scripts/ir_mbist.py``
checks the MBIST case: every macro is held in the first March C- element, which
writes on every cycle, the logic toggles its inputs once in ten cycles, and the
rails are fed only at the supply pads, with the kit's sheet and via
resistances. The figures are in the run records.

Workload power
~~~~~~~~~~~~~~

Run P15 draws 81.18 mW on the workload at the typical corner, of which the
clock network takes 33.34 mW and the flip-flops 39.71 mW. The goal is at most
61 mW, a quarter less, with every other target kept. The flops that hold their
value most of the time and the leaves that clock them carry most of what can
be saved, so the saving comes from the clock gates above and from a tree whose
buffers are sized to their loads rather than ``sg13g2_buf_8`` at every level.
The enable flops take about 19 mW in run P15 and sit under roughly 42% of
the tree's sinks. The saving expected, before the cost of the gates
themselves, is about 15 mW in the flops and about 9 mW in the tree if the
groups are open a tenth of the time, and the buffer sizing and the loss of the
balancing strings come on top. The sign-off's power check on the final
netlist, with the workload's own activity, is the figure that counts.

Test
----

Every flip-flop except the TAP controller's state, instruction registers and
output stage is a scan flop (``sg13g2_sdfrbp``) on one of eight chains. Chain *i* runs from the ``smp_data[i]`` pad to the
``scan_out[i]`` pad, whose gate holds the output low while ``test_mode`` is
low. Chains run west to east in placement order and are balanced within 2%.
A chain that holds sample-clock flops starts with them, and TCK flops end a
chain, so no chain joins ``smp_clk`` and ``tck`` directly. Each synchronizer's
first stage is followed in the chain by its own second stage. Flops are
swapped to scan flops after the floorplan and stitched by location after
global placement, by the project's own scripts.

A lockup latch (``sg13g2_dllrq_1``, reset tied high) sits wherever a chain
passes from one clock domain to the next. It takes the clock of the flop ahead
of it and is open while that clock is low, so its output changes half a period
after the launching edge. The first flop of the next domain then has half a
shift period of hold margin against the skew between the two clock trees.

A chain that starts with a ``core_clk`` flop rather than with sample-clock
flops takes its scan input through a head retiming flop (``scan_retime_N``, an
``sg13g2_sdfrbpq_1`` with D tied low and its reset tied high). It is clocked
through an inverter from the head flop's own clock net and takes the scan
input on the falling edge, half a shift period after the tester's rising edge.
It is the first scan cell of its chain, a trailing-edge cell ahead of the
rising-edge flops. In shift cycle *k* the tester applies a bit after the rising
edge, the retiming flop takes it at the falling edge of the same cycle, and the
head flop takes it at the rising edge of cycle *k* + 1. A chain that starts
with a retiming flop therefore has one scan cell more than it has flops and
takes one more shift cycle for each load and unload. The value that the
retiming flop holds at the first shift edge is shifted out last and is not a
test bit. The bit cannot be applied in the cycle before the first shift edge
instead, because after a capture that pulses ``smp_clk`` or ``tck`` alone
``core_clk`` has no falling edge in that cycle, and the head would take the
retiming flop's old value. The tester changes the scan inputs and ``scan_en``
up to 16 ns after the rising shift edge, while a ``core_clk`` head sees that
edge about 3.7 ns later at the slow corner. Fed straight from its pad, such a head needed about 4.5 ns of hold
delay in run P13. That delay lay on the sample port's functional path into the
same pin, which then missed its 7.5 ns bound by 4.5 ns in the functional modes.
The SCE pin of the retiming flop is driven straight from the ``scan_en`` pad,
ahead of the delay cells and the buffer tree that serve the other SCE pins.
Outside shift it takes the constant at D, and no functional path of the sample
port ends at it. A chain that starts with sample-clock flops keeps its pin. The
scan shift simulation changes the scan inputs 16 ns after each rising edge, the
latest that the tester may.

.. list-table:: Chains of run P11
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Clocks in shift order
   * - 0
     - 988
     - 1
     - smp_clk 97, core_clk 891
   * - 1
     - 988
     - 1
     - smp_clk 29, core_clk 959
   * - 2
     - 988
     - 1
     - smp_clk 40, core_clk 948
   * - 3
     - 988
     - 0
     - core_clk 988
   * - 4
     - 988
     - 1
     - core_clk 970, tck 18
   * - 5
     - 988
     - 0
     - core_clk 988
   * - 6
     - 988
     - 1
     - core_clk 983, tck 5
   * - 7
     - 987
     - 1
     - core_clk 812, tck 175

Run P11 has 7,903 scan flops, of which 7,539 are clocked by ``core_clk``,
166 by ``smp_clk`` and 198 by ``tck``. 3,604 of the core flops sit behind the
two lane clock gates. Every chain flop captures on the rising edge, and no link
of a chain inverts. Run P11 has no head retiming flop, and a load and unload
takes 988 shift cycles. The retiming flops were added after run P13. Each
captures on the falling edge and counts as a scan cell of its chain, in the
chain balance too. A chain of 988 flops behind a retiming flop has 989 scan
cells, so a load and unload then takes 989 shift cycles, 39.6 us at 25 MHz.

Test protocol
~~~~~~~~~~~~~

The chains serve stuck-at patterns and launch-on-capture transition patterns.
The fault models are those of *Test Introduction, Defects and Fault Modeling*
(stuck-at faults, after section 1.3.2.1 of *VLSI Test Principles and
Architectures*, and delay faults, after its section 1.3.2.4) and of *ATPG Test
Flow* (section "At-speed fault model: transition"). *ATPG Test Flow* applies a
transition test in a launch cycle and a capture cycle, and the delay faults of
the first document are tested by a pair of vectors of which the second is
applied at speed. Neither names the launch scheme. Launch-on-capture is chosen
here because ``scan_en`` then changes only between pulses at the shift rate
and needs no at-speed timing.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Stuck-at capture
     - Transition capture
   * - ``test_mode``
     - 1
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``core_clk``
     - 40 ns, in phase
     - one pulse, or low
     - two pulses 7.518 ns apart
   * - ``smp_clk``
     - 40 ns, in phase
     - one pulse, or low
     - low
   * - ``tck``
     - 40 ns, in phase
     - one pulse, or low
     - low
   * - ``rst_n``
     - 1
     - 1
     - 1
   * - ``tms``, ``tdi``
     - 0
     - 0
     - 0

During shift the tester pulses ``core_clk``, ``smp_clk`` and ``tck``
together, in phase, at 40 ns (25 MHz) with a 50% duty cycle. Each clock rises
at the start of the cycle and falls at 20 ns. Every scan flop takes SCD, and
every clock gate is open because its SCE pin takes ``scan_en`` as well.
The scan inputs and ``scan_en`` change between 0 and 16 ns after the rising
edge, so they are stable at the falling edge where the head retiming flops take
them, and the scan outputs are strobed before the next rising edge.

Every clock gate takes ``scan_en`` on its SCE pin from the same buffer tree as
the scan flops. In shift every gate is open, so every chain shifts whatever its
groups' enables hold, and a gate whose enable logic is faulty still passes the
shift clock. In capture ``scan_en`` is low and every gate follows its
functional enable. A launch-on-capture pattern therefore clocks a group only
if its enable logic asks for it, and the enable logic is tested like any other
logic between scan cells: a stuck-at fault on an enable (*VLSI Test Principles
and Architectures*, section 1.3.2.1, as quoted in *Test Introduction, Defects
and Fault Modeling*) leaves the group's flops with their loaded values, or
loads them when it should not, and the unload shows the difference, and a slow
enable is a transition fault of the launch and capture cycles of *ATPG Test
Flow* (section "At-speed fault model: transition"). A gate's latch is not a
scan cell. Its GATE pin is observed only through the flops behind it.

``scan_en`` rises in the cycle before the first shift edge and stays high
through the last shift cycle, its falling edge included. A load or unload takes
as many shift cycles as the longest chain has scan cells. A chain with a head
retiming flop has one cell more than it has flops. Its bits are applied in the
shift cycles themselves, one cycle later than those of a chain whose first flop
takes the rising edge, and the bit applied in the cycle that raises
``scan_en`` is not used. In an unload the scan output strobed before shift
edge *k* + 1 carries the cell *k* places from the end of its chain.

A stuck-at capture lowers ``scan_en`` and then pulses exactly one of the three
clocks once, at least one shift period after the last shift edge. The other
two clocks stay low, so their flops keep the loaded values and are unloaded
unchanged. No capture pulse therefore launches in one domain and captures in
another. Every pattern names the clock it pulses.

A transition capture lowers ``scan_en`` and then pulses ``core_clk`` twice,
7.518 ns apart (133 MHz). The first pulse launches transitions from the loaded
state through the functional paths and the second captures them, while
``smp_clk`` and ``tck`` stay low. Transition faults are therefore tested at
speed in the ``core_clk`` domain only. The sample and TCK domains and the
paths between domains are covered by stuck-at patterns alone.

Timing of shift
~~~~~~~~~~~~~~~

The kit's scan flops check setup and hold at D whatever SCE holds, and the
shift mode leaves ``scan_en`` free so that a capture at the shift rate is timed
too. The shift mode therefore times every path into a D pin with the three
clocks in phase, also where the path comes from another clock. Setup between
clocks is a real check, because the last shift edge launches in every domain
and a stuck-at capture pulse takes the result one period later. Hold from one
clock to another at a D pin is not. On a shift edge every scan flop takes SCD,
and a capture pulse clocks one domain alone, so no single edge launches a D
input in one domain and captures it in another.

The shift mode therefore excepts hold between different clocks into the
``core_clk`` domain, in three exceptions:

* hold from ``tck`` to the D pins of every ``core_clk`` register;
* hold from ``smp_clk`` to the D pins of every ``core_clk`` register;
* hold from ``tck`` and ``smp_clk`` to the GATE pins of the ``core_clk`` clock
  gates, whose SCE pins take ``scan_en``, so in shift every gate is open
  whatever GATE holds.

The ``core_clk`` registers include the lockup latches and head retiming flops
of that domain. No D pin of an ``smp_clk`` or ``tck`` register is covered, so
hold into those two domains stays timed, as do hold within one clock, hold at
the SCD pins and every check of the other three modes. A first form, from each
clock to each other through every scan-flop D pin, held pairs that no path
joins, and the sign-off's exception check rejected it.

The exceptions rest on the scan enable network, which
``scripts/check_scan_enable.py`` proves on the final netlist. Every SCE pin of
a scan flop and of a clock gate must be driven from the ``scan_en`` pad through
buffers alone, with no inverter and no other logic, so that ``scan_en`` high
selects SCD in every scan flop. The script fails on any SCE pin reached in
another way. It also lists the scan flops whose D fan-in, traced through the
combinational logic, reaches a register of another clock. The rows into
``core_clk`` are the flops whose hold across clocks the exceptions remove, and
the rows into ``tck`` and ``smp_clk`` stay timed.

.. list-table:: Scan flops whose D pin sees another clock, run P11
   :header-rows: 1

   * - From
     - To
     - Flops
   * - ``tck``
     - ``core_clk``
     - 445
   * - ``smp_clk``
     - ``core_clk``
     - 71
   * - ``core_clk``
     - ``tck``
     - 48
   * - ``core_clk``
     - ``smp_clk``
     - 1

These are 565 flops in all. Most are the configuration registers that take
the ring's held words, the core's copy of the held sample word, the ring's
response register and the first stages of the synchronizers. In run P11 all
7,905 SCE pins (7,903 scan flops and two clock gates) are reached through 4 to
10 buffers.

TAP and resets in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``test_mode`` is high the TAP controller enters Test-Logic-Reset at the
next rising edge of TCK and stays there. The instruction register then holds
IDCODE, and no Capture-DR, Shift-DR or Update-DR reaches the register ring or
the MBIST controller. The TDO enable falls at the next falling edge of TCK, so
``tdo`` is high impedance through shift and capture. The shift and capture
constraints hold ``tms`` and ``tdi`` low, as the tester does.

Each ``reset_sync`` passes ``rst_n`` straight to its domain while
``test_mode`` is high, in place of its synchronized release, so the tester
drives every asynchronous reset of the core directly. ``rst_n`` must stay high
through shift and capture. Taken low in test mode, it clears every flop with a
reset at once, the chains included.

Flops off the chains
~~~~~~~~~~~~~~~~~~~~

The final netlist of run P11 has 14 flops on no chain, all in the TAP.

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
     - Clock
   * - controller state ``state[3:0]``
     - 4
     - ``tck``, rising
   * - instruction register ``ir[3:0]``
     - 4
     - ``tck``, rising
   * - instruction shift register ``ir_shift[3:0]``
     - 4
     - ``tck``, rising
   * - TDO output stage ``tdo``, ``tdo_en``
     - 2
     - ``tck``, falling

The state and the two instruction registers stay off the chains so that scan
never moves the TAP. With ``test_mode`` high they hold Test-Logic-Reset and
IDCODE, which no pattern has to load, and the TAP outputs that reach the ring
and the MBIST controller stay constant through shift and capture. The output
stage fires on the falling edge of TCK, so on a chain it would leave half a
shift period for the scan enable path, and it drives only the TDO pad, which
is disabled in test mode. Scan cannot observe faults in these flops and in the
TAP's next-state logic. The IDCODE read in the gate-level simulation of the
final netlist exercises them instead.

The chain description handed over with the netlist is written from the final
netlist by ``scripts/scan_description.py``. It gives each chain's ports,
length and shift cycles and its cells in shift order, each with its clock
traced through the tree and the clock gates to a clock pad, its edge (or the
phase in which a lockup latch is open) and any inversion on the link into it,
and it lists the flops off the chains. The scan shift simulation takes its
chains from this description and fails if the netlist differs from it.

Memory self-test runs March C- with solid backgrounds on all nine macros at
once through their BIST ports, in 2,569 core cycles from the halt to the end.
