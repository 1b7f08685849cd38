geneseo-trk interface
=====================

This manual gives what is seen at the chip's ports and through its test access
port: pins and their timing, the TAP instructions, the register ring, the
register map, the loop-state words of each channel, the channel seed and the
outcome wherever two requests can meet on one address or resource. Sizes are
given for ``LANES = 2``.

It covers two revisions of the chip, which differ only where this manual says
so. Revision 1 is release 1.2. Revision 2 is made from it by a functional ECO,
and holds each channel's ``power_shift`` for a whole epoch (see Epoch scale).

Pins
----

============== ===== ====== ===================================================
Port           Dir   Side   Function
============== ===== ====== ===================================================
``smp_clk``    in    west   sample clock, 81.84 MHz, forwarded with the data
``smp_data``   in    west   sample I in [3:0] and Q in [7:4], two's complement;
                            ``scan_in[7:0]`` while ``test_mode`` is high
``scan_out``   out   east   scan chain outputs, low while ``test_mode`` is low
``tck``        in    north  TAP clock, 20 MHz at most
``tms``        in    north  TAP mode select, sampled on the rising edge of TCK
``tdi``        in    north  TAP data in, sampled on the rising edge of TCK
``tdo``        out   north  TAP data out, changes on the falling edge of TCK,
                            driven only in Shift-IR and Shift-DR
``rst_n``      in    north  chip reset, asynchronous, active low
``epoch``      in    north  measurement epoch, asynchronous, rising edge
``core_clk``   in    south  core clock, 133 MHz at most
``scan_en``    in    south  scan shift enable, must be low while ``test_mode`` is
                            low
``test_mode``  in    south  test mode, static during a test
============== ===== ====== ===================================================

The sample port is captured on the rising edge of ``smp_clk``. Data is valid
from 5.5 ns after that edge until the next edge, as the board forwards the clock
with the data.

``core_clk`` may run below 133 MHz. At a lower rate every figure in core cycles
holds and times in microseconds grow with the period. Banks overrun once the
processing of a bank outlasts its fill (25 us).

Samples
~~~~~~~

Sample I is ``smp_data[3:0]`` and Q is ``smp_data[7:4]``, each a two's complement
number from -8 to +7. Eight consecutive samples form one 64-bit word, the first
sample in bits [7:0] and the eighth in bits [63:56].

Epoch
~~~~~

``epoch`` is synchronized to ``smp_clk`` by two flip-flops. A rising edge of the
synchronized level marks the sample that is captured on the same ``smp_clk``
edge as the first high synchronized level, two to three sample clocks after the
pin rises. The pin must stay high for at least two sample clocks and low for at
least two sample clocks between marks. A mark less than 4,096 samples after the
previous accepted mark, counting every sample clock outside a packer reset, is
dropped and sets the sticky status bit ``epoch_too_soon``. The first mark after
reset is always accepted. The edge detector resets to high, so a pin that is
already high when ``rst_n`` ends gives no mark.

An edge during a packer reset gives no mark. A mark in a word that is dropped
(an overrun, the MBIST halt, or a core clock that has not yet started) is
accepted at the pin and starts the 4,096-sample spacing, but it is lost, so
EPOCH_COUNT and LAST_MARK do not change.

Resets
------

================================= ===================================================
Reset                             Effect
================================= ===================================================
``rst_n`` low                     Resets all three domains. Each domain leaves reset
                                  on its own clock, two edges after ``rst_n`` rises.
                                  The core then runs its initialization sequence,
                                  256 cycles, which writes zero to the accumulators,
                                  the loop state and the lane states.
Test-Logic-Reset (five TCK with   Resets only the TAP controller and its instruction
``tms`` high)                     register, which then holds IDCODE. A ring request
                                  already sent is completed and its result is kept.
                                  The configuration already applied is kept.
``packer_reset`` (CONTROL[16])    Holds the sample packer alone in reset. The partial
                                  word is dropped. The first word after the bit is
                                  cleared carries a restart flag, and every channel
                                  is reported unlocked until its aiding word is
                                  written again. The restart flag changes no
                                  channel's state or sums, and an epoch across it
                                  can still be valid. The channels run on, off the
                                  signal by the samples lost, so the host seeds
                                  them again.
================================= ===================================================

No port accepts a transfer while the logic behind it is in reset:

* A ring request sent while the core is in reset or still initializing is
  dropped, and ``update_dropped`` is set in the RING data register.
* Samples arriving while the packer is in reset are discarded, and so are the
  words that the packer hands over before ``core_clk`` first rises after
  ``rst_n``. No bank write takes place for them.
* An MBIST start sent while the core is in reset is dropped.

Handshake toggles and their references are reset by ``rst_n`` alone, and each
receiver takes its reference from the synchronized level when its own reset
ends, so no reset of one side creates or loses a transfer on the other.

Test access port
----------------

The TAP follows IEEE 1149.1 for its state machine, instruction register and
TDO timing. There is no boundary-scan register. The instruction register is four
bits long and captures ``0001``.

============ ====== ======== ================================================
Instruction  Code   DR bits  Use
============ ====== ======== ================================================
BYPASS       1111   1        bypass; every code not listed below also selects it
IDCODE       0001   32       device identification, selected after reset
RING         0010   48       register ring request and result
MBIST        0011   16       memory self-test start and result
============ ====== ======== ================================================

The IDCODE is ``0x10E50001`` on revision 1 and ``0x20E50001`` on revision 2:
version 1 or 2, part number ``0x0E50`` and no manufacturer code.

Data registers shift from ``tdi`` towards ``tdo``, least significant bit first.
While ``test_mode`` is high the TAP is held in Test-Logic-Reset.

RING data register
~~~~~~~~~~~~~~~~~~

====== ======================= ==============================================
Bits   Shifted in              Captured
====== ======================= ==============================================
31:0   write data              data of the last completed request: read data,
                               or the written data for a write
43:32  word address            address of the last completed request
44     1 write, 0 read         write flag of the last completed request
45     ignored                 ``pending``: a request is still in the core
46     ignored                 ``core_in_reset``: the core is in reset or still
                               initializing
47     ignored                 ``update_dropped``: an update was dropped since
                               the last capture; cleared by this capture
====== ======================= ==============================================

Each Update-DR sends one request to the core. The request is dropped, and
``update_dropped`` is set, when a request is still pending or the core is in
reset. A request completes within 1 us, so a host that spends at least 20 TCK
cycles in Run-Test/Idle after Update-DR finds the result at its next
Capture-DR. A read is therefore two scans: one that sends the read and one that
collects it, which can also send the next request.

MBIST data register
~~~~~~~~~~~~~~~~~~~

====== =================== ===================================================
Bits   Shifted in          Captured
====== =================== ===================================================
0      1 starts MBIST      ``running``
1      ignored             ``done``
2      ignored             ``fail``: some macro failed
12:3   ignored             failing macros: bank 0 to 3, accumulator 0 and 1,
                           loop state, lane state 0 to ``LANES``-1
13     ignored             ``halted``: the core has stopped tracking
15:14  ignored             zero
====== =================== ===================================================

An Update-DR with bit 0 set starts self-test, which runs March C- on all macros
at once. The core first stops at the end of the current pass, stops bank writes,
lets the squarer and loop engine finish the work in hand and holds every
functional memory enable low. While the core is halted the ring still serves
the registers from 0x100 up; loop-state words then read undefined data and
writes to them are lost. It then changes each macro's ``A_BIST_EN`` and
``B_BIST_EN`` with an idle cycle on either side. From ``halted`` to ``done`` the
test takes 2,569 core cycles: March C- makes ten accesses to each word of the
256-word macros, and entering and leaving the test take nine more. The core
stays halted, with ``halted`` set, until ``rst_n``, which then runs the
initialization sequence.

Register map
------------

Ring addresses are 12-bit word addresses and data is 32 bits. Unmapped
addresses read as zero and ignore writes. Bits that a table does not list read
as zero, and writes to them are ignored. SEED_CMD reads as zero.

=============== ============ ====== ============================================
Address         Name         Access Contents
=============== ============ ====== ============================================
0x000 to 0x0FF  LOOP         RW     loop-state words, channel in [7:4], word in
                                    [3:0] (see below)
0x100           ID           RO     ``0x10E50001`` (revision 1),
                                    ``0x20E50001`` (revision 2)
0x101           CONTROL      RW     [15:0] channel enable, [16] ``packer_reset``,
                                    [23:20] ``power_shift`` (reset 8); others 0
0x102           STATUS       RO/W1C [0] ``overrun``, [1] ``epoch_too_soon``,
                                    [2] ``restart``, [4] ``seed_late``,
                                    [7] ``seed_rejected`` are sticky and cleared by
                                    writing 1; [3] ``seed_busy``, [5]
                                    ``mbist_halted``, [6] ``init_done`` are live
0x103           LAST_MARK    RO     [15:0] bank number of the last accepted mark,
                                    [26:16] its sample within the bank
0x104           EPOCH_COUNT  RO     [15:0] marks accepted since reset; the first
                                    accepted mark has epoch count 1
0x105           BANK_COUNT   RO     [15:0] number of the bank being written,
                                    steps when the bank's last word is written
0x106           BANK_CYCLES  RO     [15:0] core cycles taken to process the last
                                    bank, from its first load to its last store
0x107           UNLOCKED     RO     [15:0] channels reported unlocked
0x108           CARRIER_GAIN RW     [15:0] proportional gain, [31:16] integral gain
0x109           CODE_GAIN    RW     [15:0] proportional gain, [31:16] integral gain
0x110 to 0x117  SEED_DATA    RW     seed words 0 to 7
0x118           SEED_CMD     WO     [3:0] channel, [31:16] target bank number
=============== ============ ====== ============================================

Bank numbers count written banks from zero after reset, modulo 2^16. A bank
holds 2,048 samples, and the sample of a bank is ``8 * word + sample``.
Registers reset to zero except ``power_shift``, and so do the captured
fields of the RING data register. ``restart`` in STATUS is set only by the
packer's restart flag; an overrun sets ``overrun``, and both mark every channel
unlocked. A reset sets neither
``restart`` nor any ``unlocked`` flag, so STATUS reads ``0x40`` once the
initialization has ended.

EPOCH_COUNT and LAST_MARK change, and a dropped mark sets ``epoch_too_soon``,
when the word that holds the mark reaches the core and is written to its bank.

Host timing rules
~~~~~~~~~~~~~~~~~

The core reads the host's words at fixed points of its processing, so the host
keeps to these rules, stated in stream samples:

* A seed is on time if its SEED_CMD write has completed before the stream
  reaches the last sample of the target bank.
* SEED_DATA must not change while ``seed_busy`` is set; a write then is carried
  out and changes the pending seed.
* A change of the channel enables applies from the first mark that the
  channel's pass crosses after the write; a write completed before the bank
  that holds the mark is full is certain to apply there.
* A channel is enabled only once its seed has been taken. The host keeps its
  code rate, as written or as the loop sets it, from 2^28 to 3 * 2^28. Outside
  that range the results are undefined.
* Base rates, aiding and gains are read by the loop update for a mark in bank
  ``b``, which runs while bank ``b + 1`` is processed. A write completed before
  bank ``b`` is full is used by that update.
* Revision 1: ``power_shift`` applies to every dump squared after the write,
  so it is changed while no channel is active, or the epoch in which it changes
  mixes two scales.
* Revision 2: a change of ``power_shift`` applies to each channel from the
  first mark that the channel's pass crosses after the write, as for the
  channel enables, and may be written at any time (see Epoch scale).

Epoch scale
~~~~~~~~~~~

Every dump is squared, shifted right arithmetically by ``power_shift`` and
added to its accumulator word. On revision 1 the shift is the value of
``power_shift`` in the cycle in which the dump's term is shifted, two cycles
after its squares are formed.

On revision 2 every dump of one channel's epoch, in all three arms, is shifted
by one value: the ``power_shift`` that was in force when that epoch opened. For
the shift, a channel's epoch opens with the snapshot of its pass crossing an
accepted mark, the snapshot that writes words 7 to 9. The snapshot is taken
three core cycles after the crossing itself, at which the epoch parity changes
and the channel's enable is latched. The value is kept for each channel and
each parity, so the closing epoch's last dumps, which can lie in the mark word
beside the new epoch's first dumps or still wait in the lane and the squarer,
keep their own shift.

=================================== ===============================================
Case                                Outcome on revision 2
=================================== ===============================================
write while the channel tracks      The epoch in progress keeps its shift. The new
                                    value applies from the channel's next crossing;
                                    a write completed before the bank that holds
                                    the mark is full is certain to apply there.
write that updates CONTROL in the   The snapshot takes the value from before the
core cycle of the snapshot          write, and the written value applies from the
                                    channel's next epoch. CONTROL reads back the
                                    written value at once.
write that updates CONTROL in the   Its ``power_shift`` applies to the epoch that
crossing cycle or in one of the two opens, while its channel enables apply from
cycles after it                     the next crossing.
the two lanes, the three arms       The shift belongs to the channel and parity,
                                    not to the lane. All three arms, and the
                                    prompt pair of Re and Im, use it whichever lane
                                    carries the channel.
disabled channel                    Its shift is still taken at every crossing.
                                    It makes no dumps, and a channel enabled at a
                                    mark opens its first epoch there with the value
                                    in force at that crossing's snapshot.
re-seed                             Opens no epoch. The dumps after the seed, which
                                    start the accumulator words again from zero,
                                    keep the epoch's shift.
``rst_n`` in mid-epoch              Clears every channel's shift to zero with the
                                    rest of the core, and ``power_shift`` returns
                                    to 8. No channel dumps again before its first
                                    crossing after the reset, since the enables are
                                    zero and apply from a mark, so the cleared value
                                    is never used. Ring requests are dropped until
                                    the initialization has ended, as on revision 1.
=================================== ===============================================

A host that changes ``power_shift`` only while no channel's epoch in progress
is active sees the same accumulators and loop-state words on both revisions.
Such a window opens once every channel's STATUS word shows the first mark after
all enables were cleared, and it closes with the CONTROL write that sets an
enable again, which may itself carry the new ``power_shift``.

Loop-state words
~~~~~~~~~~~~~~~~

Each channel has sixteen words at ``16 * channel + word``. The host owns
words 0 to 2, and the loop engine owns the rest. A host write to an engine word
is carried out, and the engine may overwrite it at its next update.

===== ================ ======= ======================================================
Word  Name             Owner   Contents
===== ================ ======= ======================================================
0     CARRIER_BASE     host    carrier NCO rate without Doppler, cycles per sample
                               times 2^32
1     L1_AIDING        host    L1 carrier Doppler in the same units at L1; a write
                               clears the channel's ``unlocked`` flag
2     CODE_BASE        host    code NCO rate, chips per sample times 2^32
                               (nominal 2^29)
3     CARRIER_INTEG    engine  carrier loop integrator
4     CODE_INTEG       engine  code loop integrator
5     CARRIER_RATE     engine  carrier rate in use from the second bank after the
                               mark
6     CODE_RATE        engine  code rate, likewise
7     MARK_CARRIER     engine  carrier NCO phase at the mark sample
8     MARK_CODE_FRAC   engine  code NCO fraction at the mark sample
9     MARK_CHIP        engine  [23:0] prompt chip number in the X1 epoch at the mark
10    STATUS           engine  [15:0] epoch count of the mark, [16] ``lock``,
                               [17] ``valid``, [18] ``saturated``, [19] ``unlocked``,
                               [20] parity that was closed
11    DISCRIMINATORS   engine  [15:0] carrier, [31:16] code, each Q15
12    PROMPT_RE        engine  Re P^2 of the closed epoch
13    PROMPT_IM        engine  Im P^2 of the closed epoch
14    EARLY_POWER      engine  ``|E|^2`` of the closed epoch
15    LATE_POWER       engine  ``|L|^2`` of the closed epoch
===== ================ ======= ======================================================

Words 7 to 9 are written when the channel's pass crosses the mark. Words 3 to 6
and 10 to 15 are written once the bank that holds the mark has been processed,
and STATUS is written last, so a host that sees a new epoch count in STATUS
reads a consistent set. Words 7 to 9 hold the mark of that epoch count until the
channel's pass crosses the next mark, and the other words until the next
update, so a host reads a channel's set within the epoch.

Seed
~~~~

A channel is started or re-seeded by writing SEED_DATA and then SEED_CMD. The
seed is the code generator state at the first sample of the target bank. The
lane takes it at the channel's load in that bank, and ``seed_busy`` clears. A
seed whose channel is loaded in a later bank before it arrives is discarded and
sets ``seed_late``. A SEED_CMD written while ``seed_busy`` is set is ignored and
sets ``seed_rejected``. At the same load the carrier NCO phase is set to zero,
the open prefilter sums to zero and the carrier and code rates to
``CARRIER_BASE + aid`` and ``CODE_BASE + code aid`` as defined in the plan. The
loop integrators are cleared. The epoch parity of the channel is kept, and the
first dump of each arm after the seed writes its accumulator word with the old
word taken as zero.

The 256 seed bits are SEED_DATA word ``i`` in bits ``[32i+31:32i]``:

========== ======= =============================================================
Bits       Field   Meaning
========== ======= =============================================================
31:0       f       code NCO fraction at sample 0 of the bank
55:32      t       X1 chip count of the generator chip, 0 to 15,344,999
79:56      u       X2 chip count of the generator chip, 0 to 15,345,036
85:80      prn     satellite number, 1 to 37 (the X2 delay in chips)
90:86      w       prompt chip count modulo 20
94:91      window  chips n-1, n, n+1, n+2 in bits 0 to 3
106:95     a1      X1A chip in its cycle, 0 to 4,091
118:107    b1      X1B chip in its cycle, 0 to 4,092
130:119    a2      X2A chip in its cycle
142:131    b2      X2B chip in its cycle
154:143    x1a     X1A register, stage ``s`` in bit ``s - 1``
166:155    x1b     X1B register
178:167    x2a     X2A register
190:179    x2b     X2B register
228:191    hist    X2 output history, bit ``d`` the output ``d`` chips before the
                   generator chip
255:229    zero
========== ======= =============================================================

The generator chip is prompt chip ``n + 2``: the generator runs two chips ahead
of the prompt chip so that the window holds every chip that an arm can need.

Shared resources
----------------

=========================== ===================================================
Meeting                     Outcome
=========================== ===================================================
sample writer and pass      They never meet. The writer fills only a free bank and
reader on a bank            the reader reads only a full one. When the writer
                            finishes a bank and the next bank is not yet free,
                            words are dropped until it is, ``overrun`` is set, the
                            next bank carries the restart flag and every channel
                            is reported unlocked. The channels keep their state
                            and run on, as after a packer reset (see Resets).
lane store and loop-engine  The lane writes words 0 to 6 of a channel, the loop
rate write on a lane-state  engine only word 7, so they never write one word. On
word                        the single port the lane has priority, and the engine
                            uses only the cycles of a pass body.
squarer and loop engine on  The squarer's read-modify-write has strict priority on
an accumulator              port A, and the engine reads only in cycles with none
                            pending. Only the squarer writes. The engine reads
                            the closed parity, which no dump writes until the
                            next mark.
ring and loop engine on the The engine has priority on the single port and the
loop state                  ring request waits. A ring write to an engine word
                            and an engine write to that word land in the order
                            in which they are granted; that order is free.
two ring updates            The second is dropped while the first is pending.
=========================== ===================================================

Sample alignment
~~~~~~~~~~~~~~~~

Sample 0 of bank 0 is the value on ``smp_data`` at the third rising edge of
``smp_clk`` after ``rst_n`` rises, when ``rst_n`` rises more than 2 ns before a
rising edge of ``smp_clk``. From then on every rising edge takes one sample, so
sample ``s`` of the stream is sample ``s mod 2048`` of bank ``s / 2048`` for as
long as no word is dropped. If ``core_clk`` starts after ``rst_n`` rises, bank 0
begins with the first word that the packer hands to the core after the first
rising edge of ``core_clk``. The packer hands each word over one sample clock
after its last sample, so bank 0 begins a whole number of words after the third
rising edge.
