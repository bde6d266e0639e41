=================================
ECO B: gate count of the ramp
=================================

ECO B adds a 12-bit ``OFFSET_INCREMENT`` register and steps both readers' derotation angles by it once per
symbol, referenced to symbol 74. The specification allows 150 gates and 16 flops. ``scripts/eco_count.py``
counts them from the netlist difference, and every figure below is its count against the base netlist of
run a2 (commit e3575c5), unless it says otherwise.

Three ways of building the ramp were tried after the first patch. Each passed the revision's bench
(``make eco_b-bench``, 16 of 16 runs, burst pass 602 cycles against 598 in the base). Attempts 1 to 3 were
first counted against run a1's base, synthesized from the same sources with the patch, because the base
changed during the work (the rotator's output registers, review row 28).

======== ======================================================================== ======= ======= ==========
attempt  ramp                                                                     gates   flops   angle slack
======== ======================================================================== ======= ======= ==========
first    an adder with a variable step in each kept angle accumulator, and the     425     16      --
         start angle by a multiply by 74
1        one 12-bit adder shared by both readers, operands picked by the           259     16      -0.12 ns
         equalizer's emit decision, start angles by two shifted adds of -d
2        as 1, with the two's complement of the increment                          270     16      0.96 ns
3        as 1, with the equalizer on even and the estimator on odd cycles of       285     16      2.46 ns
         each symbol, so no emit logic stands ahead of the adder (kept)
======== ======================================================================== ======= ======= ==========

The slack is the angle stage's setup slack at the slow corner on the synthesized netlist without wires,
so it is no placed figure. Attempt 1 was dropped for it. Against run a2's base the kept patch counts::

  eco count: 16 flops, 284 gates, 300 cells (41 changed registers); limits 16 flops, 150 gates
  eco count: FAIL over the limits

Where the gates go: the register costs about 95 (36 for the write enables, which ABC maps to three NAND2
a bit, 12 for the decode, 12 for the read merge, and about 35 gates of the unchanged read multiplexer that
ABC remaps once the decode changes). The angle logic costs about 165 (the adder about 54, the operand
selection about 75, control about 35). A clock gate for the register would save about 35 gates but counts
as a 17th flop. Builds of equal logic differ by about 10 gates.

ECO B therefore stays over the limit and is listed in ``signoff/pending``. Not checked: 8 and 16 lanes (the
bench runs 4), placed timing and equivalence of the patched netlist.
