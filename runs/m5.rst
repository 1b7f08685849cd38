Run M5: mutation check on the gated RTL
=======================================

The sign-off's mutation check on the RTL of commit eaaace7 (clock gates on
every register group of eight bits or more, open in reset), run on run P16's
synthesized netlist and again in run P17's sign-off of commit 637c1a5, whose
RTL is the same, passed both bars with the same draw and the same survivors: 26 of 30 mutants over all modules and 17 of 20 in
control logic were caught (bars 85% and 70%). Two more mutants proved
equivalent and one was set aside; each was replaced by the next of the draw.
Coverage passed on the same RTL. The bench and the cases were not changed.

================================ ============== ==============
Figure                           Run M4         Run M5
================================ ============== ==============
mutants caught, all modules      90.0%          86.7%
mutants caught, control logic    85.0%          85.0%
line and branch coverage         99.0%, 98.47%  99.14%, 98.62%
================================ ============== ==============

Mutant numbers are places in the draw, not names of faults. The draw ranks each
cell by its own text, its type and the signal it drives; the draw over all
modules puts the best-ranked cell of each module first, and it holds three times
the thirty it needs, so the control draw starts at 90. The gating changed the
type and the text of every gated register (an enable flop became a plain flop on
a gated clock, and its ``else if`` became ``else``) and added the gates'
enables and decodes. Ranks moved with them, so a fault of run M4 can carry
another number, some left the draw and others came in. Line numbers moved
where lines were added above an unchanged line.

Survivor 1 (``rtl/sync_cell.sv:11``, ``u_core.u_reg_ring.u_request_sync.second
is never reset``) is run M4's survivor 0 with the same change text, one place
later because a mutant of ``rtl/ctrl_regs.sv`` now ranks ahead of it. Run M2's
reason stands: ``request_ref`` follows the synchronized level on every core
clock, and a transfer needs ``core_armed``, which is set only once the core has
been ready. A power-up value of the second stage is followed but never taken as
a request, and with the clock running in reset the stage also clears from the
reset first stage. The gating does not touch it: synchronizers keep the free
clock, and so do ``request_ref`` and ``core_armed``. No stimulus at the pins
shows it; this is a reasoned argument, not a proof.

Survivor 7 (``rtl/smp_port.sv:108``, ``u_core.u_smp_port.mark_at is never
reset``) is new to the draw; the line is as in release 1.1. Without its reset,
``mark_at`` keeps its power-up value until the first accepted epoch edge: its
next value is itself unless ``accept``, and ``accept`` needs ``live``, which is
low in reset. The value leaves the port on ``word_mark_sample`` only in words
whose ``word_mark`` is low. A word with the mark set takes its sample from an
accepted edge, in the same word or through ``mark_pending``, which that edge
sets while it loads ``mark_at``. The bank controller takes ``word_mark_sample``
only on a mark write, so the power-up value reaches no register. By this
argument, stated as such, the mutant is equivalent at the pins and no stimulus
can catch it; the flow's own analysis stopped undecided after 8 frames. The
gating does not change this. ``mark_at`` is a 3-bit group and keeps its mux on
the free sample clock. Its readers behind the new gates (``held_mark_sample``
behind ``full | ~smp_rst_n``, ``mark_sample`` and ``mark_position`` in the bank
controller behind ``bank_mark_write | ~rst_n`` and ``mark_write | ~rst_n``) are
held by their own resets while those gates are open in reset, so the open gate
neither clears the lost reset nor shows it. A gate open in reset on ``mark_at``
itself would change nothing either, since its data in reset is its own value.

Survivor 12 (``rtl/mbist_engine.sv:56``, ``'element == 3'd0' stuck at 1, in the
logic of u_core.g_lane[1].u_mbist.write``) is run M4's survivor 12, then at line
58, and run M2's survivor 9: the lane-state engine writes in every element. The
line moved up as the address assignments left that block. The lane-state
engines have 6 address bits and no address gate, and the gating changes nothing
for them. Run M2's reason stands: the bank engines outlast the shorter engine,
and initialization after reset rewrites the lane state. Only a read of the lane
state after the march and before initialization, or a faulty memory, would catch
it; the host has neither, and it stands as a weakness of the bench.

Survivor 15 (``rtl/carry_propagate.sv:7``, ``u_core.u_squarer.u_sum1.g_level[0]
.g_bit[2].g_node.g_propagate.u_propagate.group_propagate stuck at 0 at pin B of
u_core.u_squarer.u_sum1.g_level[1].g_bit[4].g_node.g_propagate.u_propagate
.u_cell``) is the signal of run M4's survivor 14 (the same text without the
pin), stuck at one of its readers rather than at all of them. The mutant
forces the group propagate of bits 1 to 4 to 0. That signal, and the group
propagates of bits 1 to 8 and 1 to 16 built from it, only ever meet the generate
of bit 0. In ``u_sum1`` that generate is always 0, because the adder's carry
input is tied low, and bit 0 of every carry row of the carry-save tree is 0
(each carry row is a majority shifted up by one). A Yosys ``sat -prove``
miter of the 33-bit prefix adder and a copy with the mutated pin, with bit 0 of
the addend and the carry input at 0 and every other bit free, found no input
that tells them apart (``SAT proof finished - no model found: SUCCESS!``). With
bit 0 of the addend left free it found a counterexample in which both bit 0s
are 1. The miter was run outside the repository and is not part of it. The
flow counts this mutant as a survivor because the adder is built from kit
cells: its analysis treats their input pins as outputs and finds a difference
at once, at the mutated pin. The gating did not touch the squarer's adders. The
mutant is equivalent, and no test can catch it.

Survivor 95 (``rtl/loop_engine.sv:1003``, ``'update_active && halt_req' stuck at
0 as the condition of 'update_active <= 1'b0;'``) is run M4's survivor 96
(``rtl/loop_engine.sv:878: 'update_active && halt_req' stuck at 0``), on the
same line of code moved down by the gating. Run M2's reason stands: only a halt
in the single cycle of a channel's load shows it, and 1,550 start times were
tried there without a hit. The branch kept its condition through the gating.
An MBIST start whose halt request falls in that cycle would catch it. The host
cannot time a start that closely, and it stands as a weakness of the bench.

Survivor 103 (``rtl/corr_lane.sv:175``, ``bit 0 of a constant inverted in 'if
(start_load) begin', in the logic of u_core.g_lane[0].u_lane.rate_ack_q``) is
run M4's survivor 103, with the same text and line. It needs a rate request in
exactly the cycle a load starts, which the host cannot steer. It stands as a
weakness of the bench.

Survivor 108 (``rtl/mbist_engine.sv:70``, ``u_core.g_bank[3].u_mbist.active
stuck at 1 in '!active', in the logic of u_core.g_bank[3].u_mbist.starting``)
comes from the gating. ``starting`` is the address gate's own copy of ``start
&& !active``. It drives only the gate's enable and the address's reload to 0 at a
start. With the mutant it is always 0, so the address is not reloaded and the
gate stays shut in the cycle of the start. The controller pulses
``engine_start`` once after each reset: it passes its entry step once and stays
finished until reset. Until that pulse the engine is idle, its gate is shut and
its address holds its reset value of 0, so reloading 0 changes nothing. Only a
second start without a reset would differ, with element 0 writing just the top
word where the last march left the address, and the design gives no second
start. By this argument, stated as such, the mutant is equivalent at the pins
and no stimulus can catch it; the flow's analysis stopped undecided at its time
limit. In release 1.1 the reload sat in the ``if (start && !active)`` branch
that also sets ``active``. There a mutant of the condition stopped the march
and was caught, so the redundant decode came in with the gate. The gate's
opening in reset plays no part, since the address is held by its reset then.

Mutant 10 (``rtl/loop_divider.sv:256``, ``'~rst_n' stuck at 0, in the logic of
u_core.u_loop_engine.u_divider.u_bits_gate.enable``) proved equivalent: the
quotient-bit gate no longer opens in reset. Every flop behind it has an
asynchronous reset, which holds it in reset whatever its clock does. The flow
proved that the difference dies before any output, with and without its
assumptions, and redrew. This mutant exists only in the gated RTL. The
``| ~rst_n`` term could matter to a flop behind the gate that has no reset, and
none has.

Mutant 28 (``rtl/sram_bank.sv:20``, ``u_core.g_acc[0].u_sram.mem_block stuck at
0 in '~mem_block', in the logic of u_core.g_bank[3].u_sram.macro_wen``) proved
equivalent. The net is the one block signal that every memory wrapper reads,
named after another of its readers. The mutant passes bank 3's functional write
enable through the block. The flow proved, without its assumptions, that no pin
of the macro changes: that enable is already low whenever the block is high.
``rtl/sram_bank.sv`` was not changed by the gating.

Mutant 26 (``rtl/sram_loop.sv:25``, ``u_core.u_loop_mbist.active stuck at 1 at
pin A_BIST_MEN of u_core.u_sram_loop.u_macro``) was set aside. The loop memory's
BIST enable is then always high, and it matters only where the macro's BIST
port is idle: outside MBIST, and while the loop engine waits without a read or
a write. The flow proved that the difference dies only under its assumption that
the macro is a kit RAM, so the mutant falls under the rule for a RAM's idle pins
and was redrawn.

Run M4's survivor 95 (``rtl/ctrl_regs.sv:129``, ``u_core.u_ctrl_regs.loop_access
stuck at 1``) is not in this draw. Survivors 12, 95 and 103 stand as listed
weaknesses of the locked bench, each with the stimulus named above. Survivors 1,
7 and 108 cannot be seen at the pins by the arguments above, and survivor 15 is
equivalent by the miter.
