===========================================
Astragalus-ULRX receiver slice: design plan
===========================================

The receiver slice ``ulrx_slice`` takes one EC-GSM-IoT uplink radio block of GMSK samples and returns
the decoded block with its CRC result and a quality figure. A block is 4 bursts of 148 symbols sent
1, 2, 4, 8 or 16 times (blind repetitions), so up to 64 bursts. Each pass over a block estimates the
channel of every burst, equalizes every burst with a 16-state soft-output Viterbi equalizer, adds the
soft bits of the repetitions, and decodes the sum with a 64-state Viterbi decoder. When the CRC fails
and the block's pass limit allows it, the decoded bits are re-encoded and the next pass estimates the
channel from the whole burst instead of the training sequence alone. Up to three passes are run.

This document is the specification. What is seen at the ports and registers is in the interface
specification. Every number that the reference model and the testbench need is given here once.
The block is implemented flat, as one level, at 137 MHz (7.30 ns) in IHP SG13G2.

The RTL was frozen at commit a5aa11f. Since then an RTL change needs a reason from a report, a review
finding or a failing test, written in its commit message. Two such changes followed the first sign-off
run (s1): the sample store's per-bank select (review findings 23 and 24) and the kept angle
accumulators (finding 21). The two ECOs are patches applied to a copy of the base RTL, never edits of
it.

Block formats
=============

The four formats use the rate-1/3, constraint-length-7 convolutional code with the generators
G4 = 1 + D^2 + D^3 + D^5 + D^6, G7 = 1 + D + D^2 + D^3 + D^6 and G5 = 1 + D + D^4 + D^6, in that
output order. The information bits are followed by a 12-bit CRC and 6 zero tail bits, so a block of
I information bits has N = I + 18 trellis steps and 3N mother bits, punctured to exactly 464 coded
bits.

====== ============ ===== ============= =========== ================ ===========
format info bits I  CRC   steps N       mother 3N   punctured away   data words
====== ============ ===== ============= =========== ================ ===========
MCS-1  176          12    194           582         118              6
MCS-2  224          12    242           726         262              7
MCS-3  296          12    314           942         478              10
MCS-4  352          12    370           1,110       646              11
====== ============ ===== ============= =========== ================ ===========

Encoder
  The encoder state after step t is S_t = (u_t, u_t-1, ..., u_t-5), with u_t in bit 5. Step t emits
  the mother bits m = 3t, 3t+1, 3t+2 from the G4, G7 and G5 generators, where the coefficient of
  D^i taps u_t-i. The encoder starts in state 0.

CRC
  The parity is the remainder of u(D) D^12 divided by g(D) = D^12 + D^11 + D^10 + D^8 + D^5 + D^4 + 1,
  computed from a zero register with the first information bit first, and it is sent complemented,
  highest-order bit first. The complement keeps an all-zero block from passing.

Puncturing
  Mother bits are kept by a running sum. It starts at 0, and for each mother bit in order it adds
  464; when the sum reaches 3N or more, 3N is subtracted and the bit is kept. This keeps exactly 464
  bits, and the kept bits take the coded positions j = 0 to 463 in order.

Interleaving
  Coded position j goes to burst b = j mod 4, at data bit k = (49 x (j div 4)) mod 116. Because 49
  and 116 have no common factor, each burst receives each of its 116 data bits exactly once. The
  hardware keeps k as a counter that adds 49 modulo 116 every fourth position.

Burst layout
  A burst has 148 symbols: tail symbols 0 to 2, data bits 0 to 57 on symbols 3 to 60, the training
  sequence on symbols 61 to 86, data bits 58 to 115 on symbols 87 to 144, and tail symbols 145 to 147.
  Tail bits are 0. Bit b is sent as the symbol s = 1 - 2b. The training sequences are the eight GSM
  sequences, selected by the block's TSC setting.

Repetitions
  Burst n of a block (n = 0 to 4R-1) is repetition n div 4 of burst n mod 4. All repetitions of a
  burst carry the same coded bits and the same training sequence.

Signal model
------------

The stimulus generator uses the linear approximation of GMSK: the bits are mapped to symbols s_n,
sent as j^n s_n through the main Laurent pulse, a 5-tap channel, a carrier phase and frequency
offset, and white noise, and quantized to 8-bit I and Q. After the receiver removes the quarter turn
per symbol, the sample of symbol n is z_n = sum over k of g_k s_n-k plus noise, with five complex
taps g_0 to g_4 that include the pulse, the channel and the phase. The equalizer and the estimator
work on this form.

Sample port and store
=====================

Samples arrive on ``smp_iq`` (I in bits 15:8, Q in bits 7:0, two's complement) with ``smp_tag``.
The tag's bits 5:0 are the burst number n within the block and bits 7:6 are the block number, which
the front end increments from block to block. Samples are taken when ``smp_valid`` and ``smp_ready``
are both high. The port lands in a two-entry skid buffer at the west edge, and ``smp_ready`` is the
buffer's registered not-full flag.

Bursts and blocks
-----------------

- A block opens at an accepted sample with burst number 0 when no block is open. Its settings (MCS,
  repetition count, pass limit and TSC) are captured from the block settings register in the cycle in
  which that sample is taken at the port, wait with it in the skid buffer, and travel with the block
  to its output. A write that the register file performs in that same cycle applies to the next
  block. Samples that arrive with no block open and a burst number
  other than 0 are dropped.
- A burst ends at its 148th sample, or when the tag changes. A burst that did not bring exactly 148
  samples is erased. Samples after the 148th with the same tag are dropped and erase the burst.
- A sample whose burst number was already seen in this block (not as the current burst), or whose
  burst number is 4R or more, is dropped. The repeated burst is erased.
- A sample with burst number 0 and a block number other than the open block's closes the open block.
  It opens the next block when the store allows (see below); until then it waits in the skid buffer.
- The open block also closes after burst 4R-1 ends, and after ``idle_limit`` consecutive cycles with
  ``smp_valid`` low (0 turns this off). At the close every burst that was not received complete is
  erased, so a short or missing last burst is decoded from the other repetitions.
- A sample of another block number with a burst number other than 0 is dropped. Like any tag
  change, it ends the current burst.
- After a close, samples of the closed block number are dropped until a new block opens.

Placement by tag
----------------

Each burst is 37 words of four samples. Sample 4w + i of a burst is in bits 16i+15 to 16i of its
word w. Word w of burst n is store word g = 37n + w, which is in bank g mod 10 at address g div 10.
The highest address is 236. At each tag change the bank and address counters load the burst's first
bank and address from a 64-entry constant table, and then count through the banks, so a lost or
short burst never shifts the bursts after it.

Each bank is a 256 x 64 single-port SRAM with a read register beside it. A read takes three cycles
from the accepted request: address register to the macro pins, the macro read (5.15 to 5.3 ns at the
slow corner), the bank read register, and the reader's response register. Writes take precedence at a
bank, then the equalizer's reader, then the estimator's reader. Both readers ask for at most one word
every four cycles and keep a short prefetch queue, so a conflict costs latency, never throughput.

The banks lie up to 1.5 mm apart, so the response is not selected by a bank number. Instead, when a
request is accepted, each bank registers one select bit per reader, and the bit follows the read
through a second register. In the third cycle the bit gates its own bank's read register. Banks 0 to
5 are merged by an OR in channel N and banks 6 to 9 in channel S, and the two meet at the reader's
response register. The read register, its clock gate, the select bits and the gates of one bank form
the module ``smp_bank_read`` (``u_store.g_read[N].u_read``), which synthesis keeps as a level of
hierarchy, because a flat netlist merged one bank's gate with another bank's term of the OR and so
stretched the select nets across the die. Only the gated words leave a bank.

Store ownership
---------------

The store holds one block. The next block may open only when the block in the store can need no
further pass: once its CRC has passed, or during its last allowed pass. During the last pass, burst n
of the next block may be written once the equalizer and estimator have finished burst n of the
current one. The ingress compares each burst number with this release count and holds the sample
(``smp_ready`` falls when the skid buffer fills) until it is released.

Channel estimator
=================

The estimator works up to two bursts ahead of the equalizer in every pass and writes one channel-state entry
per burst. It reads its samples through the equalizer's fetch unit, so that they are rotated by the
same angle adder and rotator as the equalizer's. Its reader's angle starts at 1024 x (first symbol)
and adds 1024 (a quarter turn) per symbol.

Known symbols
  On the first pass the observations are symbols n = 65 to 86 (N = 22), the ones whose five symbols
  s_n to s_n-4 all lie in the training sequence. On later passes they are n = 4 to 147 (N = 144),
  with the tail bits, the training sequence and the re-encoded data bits from the known-symbol store.

Correlations
  c_k = sum over n of s_n-k z_n for k = 0 to 4 (complex, 18-bit), and R_kj = sum over n of
  s_n-k s_n-j for k < j (integer, R_jk = R_kj, R_kk = N).

Solution
  Three Jacobi steps on the normal equations, in exact integer arithmetic with arithmetic right
  shifts (rounding toward minus infinity) and M = 2979 for N = 22, M = 455 for N = 144:

  - G_k = sat12((c_k x M) >> 16), for I and Q separately.
  - Three times, from the previous G for all k at once:
    G_k = sat12(((c_k - sum over j != k of R_kj G_j) x M) >> 16).

  sat12 limits to -2048 to 2047. The intermediate sums need at most 24 bits.

Energy
  E = min(4095, (sum over k of G_k,I^2 + G_k,Q^2) >> 8).

Phase
  The tap m with the largest |G_m,I| + |G_m,Q| (the lowest k on a tie) gives the phase phi, its angle
  in units of 1/4096 turn, from the vectoring rotator below.

Stored taps
  Each tap is rotated by -phi with the rotation rotator below (no input scaling), and each component
  v is then scaled by v' = (v >> 1) + (v >> 3) - (v >> 6) - (v >> 9), which removes the rotator's gain
  of 1.6468 to within 0.03%, and limited to 10 bits (-512 to 511).

The entry holds the five stored taps, phi, E and the flags.

Rotator
-------

Angles are 12-bit, in units of 1/4096 turn. The micro-rotation angles A_0 to A_9 are 512, 302, 160,
81, 41, 20, 10, 5, 3 and 1 (atan 2^-i, rounded). All shifts are arithmetic.

Rotation by -theta (used for the samples and for the taps)
  1. Quadrant, from theta bits 11:10: q = 0 keeps (x, y), q = 1 gives (y, -x), q = 2 gives
     (-x, -y), q = 3 gives (-y, x).
  2. a = theta bits 9:0. For i = 0 to 9: if a >= 0 then x, y, a become x + (y >> i), y - (x >> i),
     a - A_i; otherwise x - (y >> i), y + (x >> i), a + A_i.

Vectoring (angle of (x, y))
  1. Quadrant: x >= 0 and y >= 0 gives q = 0 and (x, y); x < 0 and y >= 0 gives q = 1 and (y, -x);
     x < 0 and y < 0 gives q = 2 and (-x, -y); x >= 0 and y < 0 gives q = 3 and (-y, x).
  2. a = 0. For i = 0 to 9: if y >= 0 then x, y, a become x + (y >> i), y - (x >> i), a + A_i;
     otherwise x - (y >> i), y + (x >> i), a - A_i.
  3. phi = (1024 q + a) mod 4096.

The equalizer's rotator takes x = 2I and y = 2Q of the 8-bit samples and gives 11-bit results
(at most 597 in magnitude). The estimator's taps use 14-bit internal values.

Equalizer
=========

The equalizer is a 16-state Viterbi equalizer over the symbols of one burst, with LANES parallel
branch-metric lanes. It runs 16 / LANES cycles per symbol.

Sample fetch
  The equalizer's reader fetches the burst's 37 words and rotates sample n by theta_n = phi + 1024 n
  (mod 4096), where phi is the burst's stored phase. The angle accumulator loads phi at the start of
  each burst and is a pipeline stage of its own, with at least 2.5 ns of setup slack, because ECO B
  adds a 12-bit per-symbol increment there.

Kept angle accumulators
  Each reader's accumulator (its 12-bit angle register and 12-bit adder) is the module ``eq_angle``,
  which synthesis keeps as a level of hierarchy (``keep_hierarchy``), so its start angle and step
  (1024) stay inputs and are not folded. Without the boundary the estimator's accumulator shrinks
  to its two top bits, because its start is 0 and its low 10 bits never change in the base. ECO B
  advances both readers' angles by the increment, and with the full registers and adders already
  placed it adds only the increment register and the logic that forms the step and the start
  angles. Each kept module synthesizes to 122 cells, 12 of them flops. Against the folded
  accumulators this costs 10 flops, and the whole netlist's cell count stays within the variation
  of synthesis. The placed netlist is still flat, and the flops
  are named ``u_eq.u_eq_reader.u_angle/angle[11:0]`` and ``u_eq.u_est_reader.u_angle/angle[11:0]``.

References
  The state after symbol n is S_n = 8 b_n + 4 b_n-1 + 2 b_n-2 + b_n-3. The branch into S_n from its
  predecessor ((S_n mod 8) x 2 + d), where d = b_n-4, has the reference
  r = sum over k of g_k (1 - 2 b_n-k), 13-bit per component. The 16 references with b_n = 0 are
  computed at each burst change from the stored taps and held in registers; those with b_n = 1 are
  their negatives: r(1, bits) = -r(0, bits with b_n-1 to b_n-4 inverted).

Branch metric
  BM = min(255, (|z_I - r_I| + |z_Q - r_Q|) >> 3).

Add-compare-select
  Path metrics are 12-bit and compared modulo 4096: a is smaller than b when (a - b) mod 4096 is
  2048 or more. For each new state, cand_d = PM[((S_n mod 8) x 2) + d] + BM_d, and the new metric is
  the smaller candidate, cand_0 on a tie. The spread of the metrics stays below 4 x 255 + 512, so no
  normalization enters the one-cycle loop. The trellis runs steps n = 3 to 147. Before step 3 the
  state is 0 (tail bits, and b_-1 taken as 0): PM[0] = 0 and every other metric is 512.

Soft output
  After step n, m0 and m1 are the smallest metrics over the states with b_n-3 = 0 (even states) and
  b_n-3 = 1 (odd states). The soft value of symbol n-3 is sat(((m1 - m0) mod 4096, read as a 12-bit
  signed number) >> 2, -31, 31). A positive value favours bit 0. Only data symbols (3 to 60 and 87 to
  144) are passed on, as data bit k = n-6 or n-32 of step n.

Burst pass
  A burst takes 145 steps, 290 cycles at 8 lanes. The channel-state read of the next burst starts
  four cycles before the current burst ends (address register, macro read, read register, partial
  sums into the reference registers), so that the new references are ready exactly at the burst
  boundary, and the overhead per burst stays within 20 cycles. The equalizer counts the cycles of
  each burst from the later of its command and the previous burst's end to its end, and keeps the
  worst and the last count for the status register.

Combiner
========

At the start of each pass the combiner clears the pass's buffer (232 words). It then adds each
burst's soft values to the accumulators of its data bits: position b x 116 + k, where b = n mod 4,
with two 16-bit accumulators per 32-bit word (even positions in bits 15:0). Pairs of soft values
(k even and k+1) are collected and written in one read-modify-write. Erased bursts are not combined.
The buffers alternate from pass to pass. The combiner also adds up the energy E of every combined
burst for the quality figure. The energy of the burst being combined sits in a register beside the
accumulate enable, where ECO A compares it with its threshold.

Decoder
=======

Depuncturing
  For trellis step t the decoder takes the mother bits 3t to 3t+2. A kept bit at coded position j
  reads the accumulator A at position (j mod 4) x 116 + (49 x (j div 4)) mod 116 and uses
  q = sat(A >> (2 + ceil(log2 R / 2)), -7, 7). A punctured bit uses q = 0. The sum of R repetitions
  grows as R in signal but as the square root of R in noise, so the shift follows the square root;
  a shift of log2 R + 2 would leave most values of a weak 16-repetition block at 0 or -1.

Branch metric
  For the code bits (c0, c1, c2) of a branch, BM = sum over i of (7 + q_i if c_i = 1, else 7 - q_i),
  from 0 to 42.

Add-compare-select
  All 64 states in one cycle, as 32 radix-2 butterflies. Path metrics are 10-bit and compared
  modulo 1024 as in the equalizer. The new state S_t takes cand_d = PM[((S_t mod 32) x 2) + d] + BM,
  the smaller of the two, cand_0 on a tie. Bit S of survivor word t is the chosen d. The start is
  PM[0] = 0 and 128 for every other state.

Traceback
  The survivor word of step t is written at address t mod 256 of ``u_surv``. Tracing from state S at
  step t gives u_t = bit 5 of S and the previous state ((S mod 32) x 2) + d, where d is bit S of word
  t. For N up to 256 one traceback starts at state 0 at step N-1. For longer trellises the decoder
  stops after step 255, traces back from state 0, and keeps the bits of steps 0 to 207; then it runs
  steps 256 to N-1 and traces back from state 0 at step N-1 to step 208. The traceback depth is 48
  steps.

CRC and output
  The decoded information bits are checked against the decoded parity. When the CRC passes or the
  pass was the block's last, the block is sent on the ``dec_*`` port: the data words first, with
  information bit 32w + i in bit 31 - i of word w and zeros after the last bit, then one status word
  with ``dec_last`` high.

  ========= ==========================================================================
  bits      status word
  ========= ==========================================================================
  31        CRC passed
  30:29     passes run (1 to 3)
  28:27     block number (tag bits 7:6)
  26:25     MCS (0 to 3 for MCS-1 to MCS-4)
  24:13     quality: min(4095, (sum of E over combined bursts of the last pass) >> log2(4R))
  12:7      zero
  6:0       erased bursts
  ========= ==========================================================================

Re-encoding
  When the CRC fails and passes remain, the decoded information and parity bits are encoded again,
  punctured and interleaved as above, and written to the known-symbol store (4 bursts x 116 bits).

Block and pass control
======================

A block goes through loading, then passes 1 to P, where P is the first pass whose CRC passes or the
pass limit. Each pass clears its combiner buffer, issues the estimator up to two bursts ahead of the
equalizer over the bursts that are not erased, waits for the last soft value to be combined, and
hands the buffer to the decoder. The next pass starts when the decoder has re-encoded. The equalizer
and estimator never start a pass before the block has closed.

A new block may load during the last pass of the block before it, and its first pass starts as soon as
the equalizer has finished that pass, while the older block is still being decoded in the other
buffer. Its own decode waits for the decoder.

Busiest phase
-------------

Sign-off's power figure must cover the busiest phase the block can have, so we derive it from the
control above. The counts are at 4 lanes, from the RTL on
the workload (run b1).

Within a pass the estimator, the equalizer and the combiner run together. A pass of 64 bursts takes
37,450 to 37,700 cycles, because the equalizer takes up to 598 cycles a burst and the estimator keeps
ahead of it. Between the passes of one block only the decoder runs, reading the combiner's buffer, for
870 to 1,280 cycles with the re-encode. A later pass starts only after that re-encode, so the decoder
is idle during passes 2 and 3. Two overlaps between blocks A, B and C in that order are allowed:

- During B's last pass, C loads. Its burst n is written once B's burst n is equalized or erased, so the
  ingress writes the store for 148 of every 598 cycles while the pass runs.
- B's first pass begins 142 cycles after A's last pass goes to the decoder, once B's last burst has
  loaded. A's decode takes 680 cycles (MCS-1) to 918 cycles (MCS-4) up to its status word. B's pass
  first clears its buffer (232 cycles) and estimates its first burst, so B's equalizer starts 305 to 313
  cycles after the pass begins, and the equalizer and the decoder overlap for at most about
  918 - 142 - 305 = 470 cycles.

Every unit runs at once only if C loads during the second overlap. C may load then only if B's first
pass is also its last (pass limit 0 or 1), and its first burst waits for B's first burst to be
equalized, about 900 cycles after B's pass begins, which is after A's decode has ended. The store is
released sooner only when B's leading bursts are erased, because the release count steps over an
erased burst in one cycle. The workload therefore ends with such a case. Its block 3 (B) loses bursts
0 to 7, and block 4 (C) writes eight bursts at the full rate (1,184 cycles) from the start of B's
pass, while block 2 (A, MCS-4) is decoded and B's equalizer starts.

=============================== ================ ==================================================
phase                           cycles           units running
=============================== ================ ==================================================
first load of a block           9,472            ingress and store writes
pass, not the last              37,450 to 37,700 estimator, equalizer, combiner, store reads
last pass, next block loading   37,450 to 37,700 as above, with ingress and store writes for 148 of
                                                 every 598 cycles
decode between passes           870 to 1,280     decoder and re-encoder
first pass, older block decoded up to about 470  estimator, equalizer, combiner, decoder
the same, store released        461 (block 3)    every unit, ingress and store writes included
=============================== ================ ==================================================

The testbench marks the last phase at the ports. It starts when C's third sample is taken, which
happens only once the store has taken C's first sample, because the skid buffer holds two. It ends at
A's status word. In the workload this window is 752 cycles, of which the first 291 come before B's
first equalizer command. The bench prints it as ``FIGURE busy_from_ns`` and ``FIGURE busy_to_ns``, fails
when the workload has no such phase, and sign-off takes the workload's power over this window. The
static IR drop is computed at that power too, but its worst points are clock buffers, so it follows the
clock gates near them rather than the total, and in run b1 it was no higher than at the whole run's
power.

Registers
=========

The register file is on ``clk``. The register port on ``clk_reg`` captures address, direction and
write data when it takes a request, and passes the access to ``clk`` by a four-phase level handshake
through synchronizers. The interface specification lists the registers.

=================== ====== ============================================================
register            index  contents
=================== ====== ============================================================
ID                  0x00   0x554C5201, read only
CAPABILITY          0x01   LANES in 4:0, maximum passes (3) in 9:8, read only
BLOCK_CFG           0x02   MCS 1:0, repetition code 6:4, pass limit 9:8, TSC 14:12
IDLE_LIMIT          0x03   idle cycles before an open block closes, 15:0 (0: never)
STATUS              0x04   state flags 7:0, blocks sent 15:8, blocks with CRC passed 23:16
PASS_CYCLES         0x05   worst burst pass 15:0, last burst pass 31:16
ERASE_THRESHOLD     0x06   reserved for ECO A (10 bits), reads 0
OFFSET_INCREMENT    0x07   reserved for ECO B (12 bits), reads 0
=================== ====== ============================================================

BLOCK_CFG resets to 0x0000_0300 (MCS-1, one repetition, three passes, TSC 0) and IDLE_LIMIT to 1024.
Repetition codes 5 to 7 act as 4 (16 repetitions), and a pass limit of 0 acts as 1. A write to
IDLE_LIMIT applies at once, also to an open block, which closes when its current run of idle cycles
reaches the new value.
Writes to read-only and reserved registers are ignored, and indices 0x08 to 0xFF read as zero.
A write to BLOCK_CFG affects the next block whose first sample is taken at the port after the write
has been acknowledged, so software may write the next block's settings as soon as the current block's
first sample has been accepted. The STATUS state flags are: bit 0 a block is loading, bit 1 a pass is running, bit 2 the
running pass is the block's last, bit 3 the decoder is busy, bit 4 a block is being sent, bits 7:5
zero. The counters in bits 15:8 and 23:16 wrap at 256.

Clocks and resets
=================

============ ======= ================= =====================================================
clock        port    frequency         domain
============ ======= ================= =====================================================
``clk``      west    137 MHz, 7.30 ns  everything but the register port's own side
``clk_reg``  south   50 MHz, 20 ns     register port, asynchronous to ``clk``
============ ======= ================= =====================================================

Both clocks run at 25 MHz in scan shift. Both must run while either reset is asserted.

``rst_reg_n`` resets the register port's side at once, through a reset synchronizer on ``clk_reg``.
``rst_n`` is first synchronized into ``clk_reg``, where it blocks ``reg_ack``; that flag is then
synchronized into ``clk`` and asserts the core reset, through a reset synchronizer. In this order
the core reset never changes state that the ``clk_reg`` side is about to sample. The block is
released only when the core is seen out of reset on the ``clk_reg`` side, so an access caught by a
core reset waits and completes after it. In scan shift, ``scan_mode`` takes both resets straight
from their ports.

The captured address, direction and write data are not reset by ``rst_reg_n``, so an access that
the core has already seen is performed with the values it was started with. A ``reg_ack`` that is
already high when ``rst_n`` falls stays high, with its ``reg_rdata``, until ``reg_req`` falls.

Minimum reset lengths
  ``rst_n``: 4 ``clk_reg`` periods (80 ns), which covers the synchronizer into ``clk_reg`` before
  the block takes effect; the core reset then follows within two ``clk`` cycles. ``rst_reg_n``:
  2 ``clk_reg`` periods (40 ns), which covers the core seeing the request level fall and lowering its
  acknowledge before the port side leaves reset. At power-up both are asserted together for at least
  these lengths.

Scan and clock gating
=====================

Scan is full, with eight chains: chains 0 to 6 on ``clk`` and chain 7 on ``clk_reg``, so no lockup
latches are needed. No chain ends on a synchronizer's first stage. The memory enables are held off
while ``scan_en`` is high. Clock gates are instantiated through the ``clock_gate`` wrapper on
sg13g2_slgcp_1 with the test enable on ``scan_en``, on the bank read registers, the lanes, the
decoder and the estimator.

Memories
========

=================== ================================= ====================================
instances           macro                             word layout
=================== ================================= ====================================
u_bank0 to u_bank9  RM_IHPSG13_1P_256x64_c2_bm_bist   four samples, sample i in 16i+15:16i
u_chan0, u_chan1    RM_IHPSG13_1P_64x64_c2_bm_bist    channel-state entry bits 63:0, 127:64
u_soft0, u_soft1    RM_IHPSG13_1P_256x32_c2_bm_bist   two accumulators, even position in 15:0
u_surv              RM_IHPSG13_1P_256x64_c2_bm_bist   one decision bit per state
=================== ================================= ====================================

The channel-state entry of burst n is at address n: tap k's I in bits 20k+9:20k and Q in
20k+19:20k+10 (bits 99:0), phi in 111:100, E in 123:112, and flags in 127:124 (bit 124 erased, bit
125 estimated from data, 126 and 127 zero).

The wrappers ``sram_256x64``, ``sram_64x64`` and ``sram_256x32`` tie the BIST inputs and A_BIST_EN to
0 (with A_BIST_EN at 1 the macro takes its BIST port), tie A_BM and A_DLY to 1, and force the memory
enable off while ``scan_en`` is high.

Size
====

The architecture estimated about 34,000 logic cells at 8 lanes and set LANES to the allowed value
nearest 32,000 placed cells. The first synthesis counted far more, so LANES went to 4, the lowest
allowed value, and the estimate is corrected here from the measured counts rather than met. The table
counts run r6's cells after global placement (``scripts/unit_cells.tcl``), before resizing and the
clock tree. A logic cell of the flat netlist is counted with the unit of the nearest named cell that
it drives, and the cells in front of a macro's inputs with the macro's unit. The planned figure at 4
lanes takes 4 x 1,100 cells off the equalizer's estimate.

============================ ============== ============== ================= =========
unit                         estimate at 8  plan at 4      measured at 4     measured
                             lanes          lanes          lanes (r6)        / plan
============================ ============== ============== ================= =========
sample ingress               800            800            2,611             3.3
sample store                 2,500          2,500          6,056             2.4
channel estimator            5,000          5,000          11,443            2.3
equalizer                    16,500         12,100         18,078            1.5
combiner                     1,200          1,200          1,262             1.1
decoder                      6,000          6,000          16,776            2.8
control and registers        2,000          2,000          2,046             1.0
not traced to a unit                                       76
total                        34,000         29,600         58,348            2.0
============================ ============== ============== ================= =========

Of the 58,348 cells, 7,381 are flops, 35,970 logic gates, 14,133 buffers and inverters, and 864 ties
(shared eight pins to a cell). The estimate missed mainly the datapaths' buffers and inverters (a
quarter of the cells in the flat netlist), the 64-bit read and write paths of the store and the
estimator's correlators, and the decoder's traceback and re-encoder. The corrected plan at 4 lanes is
the measured 58,300 cells at placement. The clock tree, timing repair, hold cells and antenna diodes
then add about 15 to 20%, so about 68,000 to 70,000 cells are planned once routed (run r2 placed
68,419). The specification's figure of 64,000 cells bounds the synthesized netlist, which the
``size`` check holds to at most 1.5 times that figure.

Floorplan
=========

The core is sized from the synthesized netlist at 46% utilization of cells and macros, 1.6 wide to 1
high, by ``flow/outline.tcl``. The 15 macros take 1,224,941 um2 and the netlist synthesized at RTL
freeze 839,430 um2 of cells (flops counted as the scan flops that replace them), so the core needs
(1,224,941 + 839,430) / 0.46 = 4.49 mm2, which is 2,679.84 x 1,678.32 um on the row and site grid,
inside a die of 2,700 x 1,701 um (4,592,700 um2). This outline was fixed at RTL freeze in
``flow/outline.mk`` and no longer follows the netlist, so the ECO revisions keep the same die.

The macros block Metal1 to Metal4 and have all their pins on one long edge, so they stand in
horizontal rows with their pin edges facing logic, never the back of another macro. Each pin edge
has a 40 um keep-out. Coordinates below are from the first placement (run p2).

======================= =================== ==================================================================
region                  y (um)              contents
======================= =================== ==================================================================
row N1, pins down (R0)  1,568.7 to 1,687.5  ``u_bank0``, ``u_bank1``, ``u_bank2``, 163 um apart
channel N               1,430.4 to 1,568.7  read registers and write pipeline of banks 0 to 5 (138 um)
row N2, pins up (MX)    1,311.7 to 1,430.4  ``u_bank3``, ``u_bank4``, ``u_bank5``, below row N1
center band             368.3 to 1,311.7    ingress at the west edge, estimator island, equalizer, decoder, output at the east edge
``u_surv`` (R0)         1,190.7 to 1,309.5  under ``u_bank5``, back to back with it, pins down into the decoder
estimator island        703.1 to 971.6      ``u_chan0`` (R0) over ``u_chan1`` (MX), x 565 to 1,350, 140 um between them
row S2                  249.5 to 368.3      ``u_bank6``, 90 um gap, ``u_bank7`` (R0, pins down), then ``u_soft0``, ``u_soft1`` 1.92 um apart at x 1,854.7 to 2,689.9 (MX, pins up)
channel S               130.1 to 249.5      read registers and write pipeline of banks 6 to 9 (119 um)
row S1, pins up (MX)    11.3 to 130.1       ``u_bank8``, ``u_bank9``, and the open south-east corner for the register port
======================= =================== ==================================================================

Channel N carries the read registers of six banks and so is 138 um tall, channel S 119 um. A bank's
read register must sit within about 1.4 ns of wire of its macro, because the macro's read access is
5.15 to 5.3 ns of the 7.30 ns period. The gaps between the macros of the inner rows let the channels
reach the center band. The estimator island holds only the channel-state address and read registers
between its two macros; the partial sums and reference registers sit at its east end, next to the
lanes.

Pins follow the data flow: samples, ``clk`` and ``rst_n`` on the west edge, decoded blocks on the east
edge, and the register port, ``clk_reg``, ``rst_reg_n`` and the scan ports on the south edge.

Power grid
  Metal1 rails on every row, TopMetal1 straps 2.2 um wide every 75.6 um as the block's supply pins,
  and Metal5 straps 1.5 um wide every 15 um over the macros, joined to their Metal4 supply pins
  (VDD!, VDDARRAY!, VSS!) and to TopMetal1. TopMetal2 belongs to the chip grid and carries nothing of
  the block. Signals route on Metal2 to TopMetal1.

Clock
  The clock enters on the west edge. The tree is built after placement, with leaf clusters of six
  sinks, so that two ECO flops can join any leaf within the kit's fanout limit of 8, and the bank read
  registers clocked no earlier than their bank. Registers at the data ports are clocked within 500 ps
  of their clock's mean arrival, which the port budgets count from.

Unit interfaces
===============

The top level ``ulrx_slice`` instantiates the units and the 15 memory wrappers, whose instance names
are those of the macros. The port names below are those in ``rtl/ulrx_slice.sv``. A valid/ready pair
transfers in a cycle where both are high. A pulse is high for one cycle.

Ingress to control
  ``blk_open`` (pulse) with ``blk_cfg`` and ``blk_id``, held until the next open. ``blk_close``
  (pulse) with ``blk_erased`` (bit n set for an erased or missing burst, and for n of 4R or more).
  ``loading`` is high while a block is open. From control, ``open_allowed`` lets a new block open,
  and ``store_free`` (0 to 64) is the number of bursts of a new block that may be written.

Store readers
  Reader 0 is the equalizer's, reader 1 the estimator's. ``rd_valid``, ``rd_bank``, ``rd_addr`` and
  ``rd_ready`` request one word; ``rsp_valid`` and ``rsp_data`` return it exactly three cycles after
  the request was taken, in order. Writes (``wr_valid``, ``wr_bank``, ``wr_addr``, ``wr_data``) are
  never held off.

Estimator
  ``est_cmd_valid/ready`` with ``est_cmd_burst``, ``est_cmd_first_pass`` and ``est_cmd_tsc`` start
  one burst. ``est_done`` (pulse) with ``est_done_burst`` follows when its entry is written. Samples
  are asked for with ``est_fetch_valid/ready`` (burst, first word, number of words) and return on
  ``est_z_valid/ready`` as rotated 11-bit I and Q with the symbol number. Known bits are read
  combinationally from the decoder by ``known_burst`` (0 to 3) and ``known_index`` (data bit 0 to
  115). The estimator owns the channel-state macros' pins and gives the equalizer's read
  (``chan_rd_en``, ``chan_rd_addr``) priority; ``chan_rd_data`` is the macros' output, valid in the
  cycle after the read.

Equalizer
  ``eq_cmd_valid/ready`` with ``eq_cmd_burst`` start one burst whose entry is written. Soft values
  leave on ``soft_valid`` with ``soft_burst``, ``soft_index`` (data bit k) and ``soft_value`` (6-bit
  two's complement), at most one per cycle and with no hold-off. ``burst_start`` (pulse) with
  ``burst_energy`` comes before the burst's first soft value. ``eq_burst_done`` (pulse) with
  ``eq_done_burst`` follows its last soft value.

Combiner
  ``pass_start`` (pulse) with ``buf_sel`` clears that buffer; ``comb_ready`` rises when the clear is
  finished, and the first equalizer command of the pass waits for it. ``comb_idle`` is high when no
  read-modify-write is pending, and ``energy_sum`` is the pass's sum of E. The decoder reads with
  ``rd_en``, ``rd_sel`` and ``rd_addr``; ``rd_data`` is valid in the cycle after.

Decoder
  ``dec_cmd_valid/ready`` start the decode of a pass, with the block's settings, pass number, buffer,
  block number, erased count and energy sum. ``dec_done`` (pulse) with ``dec_crc_ok`` and
  ``dec_reencoded`` follows when the CRC is known and, for a pass that is not the last, when the
  known-symbol store is written. A decode whose block is sent holds ``dec_cmd_ready`` low until its
  status word has left. ``blk_out_strobe`` (pulse) with ``blk_out_crc_ok`` marks each status word
  sent, for the counters in STATUS.

Register file
  ``xfer_req`` is a level from the ``clk_reg`` side, held with ``xfer_write``, ``xfer_addr`` and
  ``xfer_wdata`` stable until ``xfer_ack`` is seen. The register file synchronizes ``xfer_req``,
  performs the access once, loads ``xfer_rdata`` and then raises ``xfer_ack``, and lowers it after
  ``xfer_req`` falls. ``xfer_rdata`` is stable while ``xfer_ack`` is high.
