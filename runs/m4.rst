Run M4: mutation check with the new dumps case
==============================================

Survivor 16 of run M3 (``rtl/lane_rate_adder.sv:30``, bit 10 of the addend of
the lane's three-times code-rate multiple stuck at 0) came through because every
case ran its code rates at round values, where that bit of the multiple never
mattered. Case ``dumps`` now runs channels 10 and 11 at the fastest supported
code rate less a 1 kHz Doppler (``0x2FFFFE4B``), and each channel gets its own
seed from the model, placed so that all six arms still close in the word of the
second mark and sample 3 still falls on a chip boundary. With the mutant, three
times the rate comes out 1,024 short and channel 10's prompt arm closes one
sample late::

    BENCH FAIL at 1066631.700 ns: command 148 after note 2: address 0ac reads fffce0e1, expected fffcdfc8

``signoff run --only lock,design,bench,coverage,mutants -j 3`` on the RTL of run
P7 with the new case, in a copy of the repository outside the build folder of
the flow, passed the bench, coverage and mutants items (lock had no reference
there and was not judged):

================================ ========= =========
Figure                           Run M3    Run M4
================================ ========= =========
mutants caught, all modules      86.7%     90.0%
mutants caught, control logic    85.0%     85.0%
bench simulation, ten runs       17.3 s    14.3 s
line and branch coverage                   99.0%, 98.47%
================================ ========= =========

Survivors 0, 12, 95, 96 and 103 stand as in run M2. Survivor 14
(``rtl/carry_propagate.sv:7``, the group propagate of bits 1 to 2 in the
squarer's first prefix adder stuck at 0) is an equivalent mutant: that signal
only ever meets the generate of bit 0, and in ``u_sum1`` that generate is
always 0, because the adder's carry input is tied low and bit 0 of the
carry-save tree's carry row is always 0. A Yosys ``sat -prove`` miter of the
carry-save tree with free rows, feeding the adder and a mutated copy, found no
input that tells them apart, and the same miter with bit 0 of the addend left
free found a counterexample. The miter was run outside the repository and is
not part of it. No test can catch this mutant, and it stays on the list of
survivors. The same fact means that one node a level in ``u_sum1`` does no
work; those cells are kit-cell instances, which synthesis keeps.
