=========================================================
Astragalus-ULRX receiver slice: interface and integration
=========================================================

The slice ``ulrx_slice`` has three interfaces. Samples of a radio block come in from the front end on
the west edge, decoded blocks leave for the MAC on the east edge, and software sets and watches the
slice through a register port on the south edge. The sample and output ports run on ``clk`` at
137 MHz, and the register port runs on ``clk_reg`` at 50 MHz, asynchronous to ``clk``. This document
specifies what is seen at these pins, fully enough to verify the slice from them, and what chip
integration needs. The block formats, the receiver's arithmetic and the reference model's numbers are in the design plan.

Ports
=====

Every signal port is a scalar or a packed vector, 158 pins in all. The budget is the delay taken outside
the block in ``func`` mode, against the port's clock, with a minimum delay of 0 for hold.

============= ===== ===== ================ ====== ========= ===============================================
port          dir   width clock            edge   budget    meaning
============= ===== ===== ================ ====== ========= ===============================================
``clk``       in    1                      west             core clock, 137 MHz (7.30 ns)
``rst_n``     in    1     asynchronous     west             core reset, active low
``clk_reg``   in    1                      south            register port clock, 50 MHz (20 ns)
``rst_reg_n`` in    1     asynchronous     south            register port reset, active low
``smp_valid`` in    1     ``clk``          west   4.75 ns   a sample is offered
``smp_ready`` out   1     ``clk``          west   4.75 ns   the slice can take a sample (from a register)
``smp_iq``    in    16    ``clk``          west   4.75 ns   I in 15:8 and Q in 7:0, two's complement
``smp_tag``   in    8     ``clk``          west   4.75 ns   block number in 7:6, burst number in 5:0
``dec_valid`` out   1     ``clk``          east   3.3 ns    a word of a decoded block is offered
``dec_ready`` in    1     ``clk``          east   3.3 ns    the MAC takes the word
``dec_data``  out   32    ``clk``          east   3.3 ns    data word or status word
``dec_last``  out   1     ``clk``          east   3.3 ns    high with the status word, the last of a block
``reg_req``   in    1     ``clk_reg``      south  8 ns      access request, four-phase
``reg_ack``   out   1     ``clk_reg``      south  8 ns      access acknowledge
``reg_write`` in    1     ``clk_reg``      south  8 ns      1 for a write, 0 for a read
``reg_addr``  in    8     ``clk_reg``      south  8 ns      register index (not a byte address)
``reg_wdata`` in    32    ``clk_reg``      south  8 ns      write data
``reg_rdata`` out   32    ``clk_reg``      south  8 ns      read data, valid while ``reg_ack`` is high after a read
``scan_en``   in    1                      south  shift     scan shift enable, 0 in ``func``
``scan_mode`` in    1                      south  shift     1 in ``shift``, 0 in ``func``
``scan_in``   in    8     see `Scan`_      south  shift     scan chain inputs
``scan_out``  out   8     see `Scan`_      south  shift     scan chain outputs
============= ===== ===== ================ ====== ========= ===============================================

All outputs on ``clk`` and ``clk_reg`` come straight from registers, and ``smp_ready`` never depends on
``smp_valid``, nor ``dec_valid`` on ``dec_ready``, in the same cycle.

Sample port
===========

A sample is taken at a rising edge of ``clk`` at which ``smp_valid`` and ``smp_ready`` are both high.
The front end may lower ``smp_valid`` in any cycle, and nothing is taken then. One sample is sent per
symbol, so a burst is 148 consecutive samples with the same tag. The tag's burst number n runs from
0 to 4R-1 for R repetitions, and burst n is repetition n div 4 of burst n mod 4. The block number in
tag bits 7:6 is incremented by the front end from one block to the next and wraps after 3.

Blocks and bursts
-----------------

The front end sends burst 0 first, because only burst 0 opens a block, and burst 4R-1 last, because
its end closes the block. The bursts in between may come in any order, each once. The slice applies
these rules to the samples that it takes:

- A sample with burst number 0 opens a block when no block is open and its block number differs from
  that of the block closed last. After a core reset any block number opens a block. The block takes
  its settings from BLOCK_CFG as the register stood in the cycle in which this sample was taken (see
  `Requests that meet`_), and keeps them until its status word has been sent.
- A burst ends at its 148th sample, or at the first sample with another tag. A burst that did not
  bring exactly 148 samples is erased. Samples after the 148th with the same tag are dropped and erase
  the burst.
- A sample whose burst number was already seen in the open block (not as the current burst) is
  dropped, and that burst is erased. A sample whose burst number is 4R or more is dropped.
- A sample with burst number 0 and a block number other than the open block's closes the open block
  and opens the next one. A sample with another burst number and a block number other than the open
  block's is dropped, and like any tag change it ends the current burst. The block stays open unless
  that burst was 4R-1.
- The open block also closes at the end of burst 4R-1, also when another tag ends it early, and after
  IDLE_LIMIT consecutive cycles with ``smp_valid`` low. At a close every burst of the block that was
  not received complete is erased, and the block is decoded from the rest.
- While no block is open, samples with a burst number other than 0, and samples with the block number
  of the block closed last, are dropped.

Erased bursts take no part in any pass. Every block that opens is decoded and sent once, even when all
of its bursts are erased (its CRC then fails).

When ``smp_ready`` is low
-------------------------

``smp_ready`` is the registered not-full flag of a two-entry buffer at the west edge. It is low while
the core is in reset, in the cycle after the core leaves reset, and when a sample must wait for the
store. The store holds one block, and the next block may use it only when the block in it can need no
further pass: after its CRC has passed, or once its last allowed pass has begun. Two cases wait:

- The first sample of a new block waits until the block in the store has reached that point.
- In the last pass of the block in the store, a sample of burst n of the new block waits until the
  equalizer and the estimator have finished burst n of the older block.

A sample that must wait and at most one sample behind it are taken before ``smp_ready`` falls. No
sample that was taken is lost or reordered by waiting, and cycles in which ``smp_valid`` is high while
``smp_ready`` is low are not idle cycles. When blocks come back to back, the
front end is therefore held from the end of one block until that block's CRC has passed or its last
pass has begun.

Output port
===========

A decoded block leaves as its data words followed by one status word. A word is taken at a rising edge
of ``clk`` at which ``dec_valid`` and ``dec_ready`` are both high. ``dec_valid`` stays high, with
``dec_data`` and ``dec_last`` unchanged, until the word is taken, and the MAC may hold ``dec_ready`` low
for as long as it needs. ``dec_last`` is high with the status word and low with every data word.
Blocks leave in the order in which they opened, and the words of one block are never interleaved
with another's.

Information bit 32w + i of the block is in bit 31 - i of data word w, so the first information bit is
bit 31 of the first word. Bits after the last information bit are zero.

====== ========== ========== =====================
format info bits  data words words with status
====== ========== ========== =====================
MCS-1  176        6          7
MCS-2  224        7          8
MCS-3  296        10         11
MCS-4  352        11         12
====== ========== ========== =====================

The status word has these fields:

====== ============== ===============================================================================
bits   field          value
====== ============== ===============================================================================
31     CRC passed     1 when the CRC of the sent decode passed
30:29  passes         passes run, 1 to 3
28:27  block number   tag bits 7:6 of the block
26:25  MCS            0 to 3 for MCS-1 to MCS-4, from the block's captured settings
24:13  quality        min(4095, (sum of E over the bursts combined in the last pass) >> log2(4R))
12:7   zero
6:0    erased bursts  number of the block's 4R bursts that were erased or missing, 0 to 64
====== ============== ===============================================================================

A block is sent after the first pass whose CRC passes, or after the pass limit with the CRC failed.

Example block
-------------

A block of MCS-1 with one repetition, block number 1 and TSC 0 is set up with BLOCK_CFG = 0x0000_0300
(the reset value). The front end sends four bursts of 148 samples with the tags 0x40, 0x41, 0x42 and
0x43, which is 592 samples, 592 cycles if ``smp_valid`` stays high. The first sample of tag 0x40 opens
the block, and the 148th sample of tag 0x43 closes it, because burst 4R-1 = 3 has ended. The first
pass starts then. If its CRC passes, the block leaves as seven words:

====== ============ ============ ==========================================================
word   ``dec_last`` ``dec_data`` contents
====== ============ ============ ==========================================================
0 to 4 0            data         information bits 0 to 159
5      0            data         information bits 160 to 175 in 31:16, zero in 15:0
6      1            0xA87D_0000  CRC passed, 1 pass, block 1, MCS-1, quality 1,000, none erased
====== ============ ============ ==========================================================

The quality here assumes that each of the four bursts has an energy E of 1,000, so the sum of 4,000 is
shifted right by log2(4) = 2.

Register port
=============

The register port is a four-phase request and acknowledge handshake on ``clk_reg``. The master drives
its outputs from ``clk_reg`` and samples ``reg_ack`` and ``reg_rdata`` on the same clock. One access is
made as follows:

1. The master sets ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and raises ``reg_req``.
   It holds them until it sees ``reg_ack`` high.
2. At the first ``clk_reg`` edge at which the slice is idle and sees ``reg_req`` high, the slice takes
   the request and captures the index, the direction and the write data in its own registers. It uses
   only these captured values from then on.
3. The access crosses into ``clk`` and is performed in the register file at exactly one ``clk`` edge.
   A read is a snapshot of the register at that edge.
4. ``reg_ack`` rises. For a read, ``reg_rdata`` holds the data from the same edge and stays unchanged
   while ``reg_ack`` is high.
5. The master lowers ``reg_req``. It may change its other outputs from then on.
6. The slice lowers ``reg_ack``, and the master may raise the next request once it sees ``reg_ack``
   low.

While the core is out of reset, ``reg_ack`` rises within 12 ``clk_reg`` cycles after ``reg_req`` rises
and falls within 6 cycles after ``reg_req`` falls. The exact counts change by a cycle with the phase of
``clk`` against ``clk_reg``, so a testbench must not count on them. No register has a side effect on a
read, and a repeated write leaves the same contents, so an access that is repeated after a reset does
no harm.

Example accesses
----------------

In the lists below, cycle k shows the signals after ``clk_reg`` edge k. The edges on which ``reg_ack``
changes are typical ones. A write of 0x0000_1311 to BLOCK_CFG (MCS-2, two repetitions, three passes,
TSC 1) goes like this:

===== =========== =========== ====================================================================
cycle ``reg_req`` ``reg_ack`` what happens
===== =========== =========== ====================================================================
0     1           0           the master sets ``reg_write`` = 1, ``reg_addr`` = 0x02, ``reg_wdata`` = 0x0000_1311
1     1           0           the slice takes the request and captures index, direction and data
2 - 4 1           0           the request crosses into ``clk``, BLOCK_CFG is written, the acknowledge crosses back
5     1           1           ``reg_ack`` rises, and the write is done
6     0           1           the master has seen ``reg_ack`` and lowers ``reg_req``
7     0           0           the slice has seen ``reg_req`` low and lowers ``reg_ack``
8     1           0           the master may start the next access
===== =========== =========== ====================================================================

A read of STATUS while the next block loads, after one block has been sent with its CRC passed, goes
the same way with ``reg_write`` = 0 and ``reg_addr`` = 0x04. ``reg_ack`` rises in cycle 5 with
``reg_rdata`` = 0x0001_0101 (one block with its CRC passed, one block sent, a block loading), and
``reg_rdata`` keeps that value until ``reg_ack`` falls in cycle 7.

Registers
=========

The register file is on ``clk`` and is reset by the core reset alone. ``reg_addr`` is a register index.
Indices 0x08 to 0xFF read as zero, and writes to them, to read-only registers and to reserved registers
are ignored. Bits that no field below names read as zero and ignore writes.

====== ================== ========== ============ ========================================================
index  register           access     reset        a read returns
====== ================== ========== ============ ========================================================
0x00   ID                 read only  0x554C_5201  the constant
0x01   CAPABILITY         read only  0x0000_0304  LANES and the maximum number of passes (LANES = 4)
0x02   BLOCK_CFG          read/write 0x0000_0300  the settings that the next block to open will take
0x03   IDLE_LIMIT         read/write 0x0000_0400  the idle limit, 1024 after reset
0x04   STATUS             read only  0x0000_0000  state flags and block counters
0x05   PASS_CYCLES        read only  0x0000_0000  worst and last burst pass since the core reset
0x06   ERASE_THRESHOLD    reserved   0x0000_0000  zero (the burst erasure threshold of the ECO A revision)
0x07   OFFSET_INCREMENT   reserved   0x0000_0000  zero (the carrier-offset increment of the ECO B revision)
====== ================== ========== ============ ========================================================

A read of BLOCK_CFG returns the register, not the settings of a block in progress. Each block's own
settings are in its status word (MCS and block number) and otherwise travel with it inside the slice.

=========== ======= ============== =========================================================================
register    bits    field          values
=========== ======= ============== =========================================================================
CAPABILITY  4:0     lanes          LANES, the branch-metric lanes of the equalizer (4, 8 or 16)
CAPABILITY  9:8     max passes     3
BLOCK_CFG   1:0     MCS            0 to 3 for MCS-1 to MCS-4, reset 0
BLOCK_CFG   6:4     repetitions    R = 2 to the power of the code, 0 to 4 for 1 to 16 repetitions, 5 to 7 act as 4 (16 repetitions), reset 0
BLOCK_CFG   9:8     pass limit     1 to 3 passes, 0 acts as 1, reset 3
BLOCK_CFG   14:12   TSC            training sequence 0 to 7, reset 0
IDLE_LIMIT  15:0    idle limit     consecutive cycles of ``clk`` with ``smp_valid`` low after which an open block closes, 0 turns the limit off, reset 1024
STATUS      0       loading        a block is open
STATUS      1       pass           a pass is running
STATUS      2       last pass      the running pass is its block's last allowed one
STATUS      3       decoder        the decoder is decoding or re-encoding (not while it only sends a block, which bit 4 shows)
STATUS      4       sending        a block is being sent
STATUS      15:8    sent           blocks sent, counted when the MAC takes each status word, wraps at 256
STATUS      23:16   CRC passed     blocks sent with their CRC passed, counted when the MAC takes each status word, wraps at 256
PASS_CYCLES 15:0    worst          the longest burst pass since the core reset, in ``clk`` cycles
PASS_CYCLES 31:16   last           the most recent burst pass, in ``clk`` cycles
=========== ======= ============== =========================================================================

A burst pass is counted from the later of the burst's start and the end of the burst before it, to its
end. The specification's limit on it is 20 + 2400 / LANES cycles, 620 at this slice's 4 lanes.
IDLE_LIMIT must be set above the longest gap that the front end leaves between the samples of one block.

Requests that meet
==================

The slice resolves every case in which two requests meet on one register, block or memory as below.
Where the order is free, either outcome is correct.

BLOCK_CFG written while a block opens
  A block takes the value that BLOCK_CFG holds at the ``clk`` edge at which its first sample is taken.
  A write that the register file performs at that same edge goes to the next block. At the ports this
  means that a write whose ``reg_ack`` rose before the first sample was taken always counts for the
  block, and a write whose ``reg_req`` rose after it never does. For a write in between, the order is
  free. The settings are captured when the sample is taken even if the sample then waits for the store,
  so software may write the next block's settings as soon as the current block's first sample has been
  taken.

IDLE_LIMIT written while a block is open
  The new limit applies to the open block from the cycle after the write. The block closes when its
  current run of idle cycles reaches the new value, at once if the run is already longer.

A read of STATUS or PASS_CYCLES while they change
  The read returns a snapshot of the whole register taken at one ``clk`` edge, so its fields agree
  with each other. Whether an event in the cycles around that edge (a pass ending, a status word
  leaving) is counted in the snapshot is free.

A new block's first sample while the store is held
  The sample is taken, closes the open block if there is one, and waits at the west edge until the
  store allows the new block to open. ``smp_ready`` falls meanwhile. The block opens when the store lets
  the sample in. Idle cycles are counted throughout, so the block closes at once on opening if the run
  has reached IDLE_LIMIT.

Two bursts with the same tag
  A burst that comes a second time in one block is erased, and its second copy is dropped. Two copies
  sent back to back look like one burst of 296 samples, which is erased as too long.

Samples after a block has closed
  They are dropped while they carry the closed block's number, or a burst number other than 0.

Output back-pressure while the next block decodes
  ``dec_valid`` holds its word. The decoder stays with the block being sent until its status word has
  been taken. The next block's pass can finish into the other combiner buffer, but its decode waits,
  and once that block holds the store, ``smp_ready`` falls. Nothing is lost, and the block order is kept.

The store's writer and its two readers
  The ingress writes the new block while the equalizer's and the estimator's readers read the older one,
  never the same word, because a burst of the new block is written only after the older block's burst of
  the same number is finished. At a bank the write goes first, then the equalizer's read, then the
  estimator's. A conflict only delays a read, which the readers' prefetch absorbs, so it has no effect at
  the ports beyond the burst-pass counts, which stay within the limit above.

The ``clk_reg`` to ``clk`` handshake
  Only one access is in flight at a time, and the register file performs it exactly once between the
  request being taken and ``reg_ack`` rising, except when a reset intervenes (see below).

Resets
======

``rst_n`` resets the core, which is everything on ``clk`` including the register file. ``rst_reg_n``
resets the register port's own side on ``clk_reg``. Both are asynchronous inputs, and both clocks must
run while either reset is asserted. ``rst_reg_n`` acts at once and is released through a reset
synchronizer on ``clk_reg``. ``rst_n`` is first synchronized into ``clk_reg`` (two edges), where it stops
``reg_ack`` from rising, and that flag is then carried into ``clk`` (two edges), where it asserts the
core reset. ``reg_ack`` is therefore held from at most 40 ns after ``rst_n`` falls, and the core reset
takes effect at most three ``clk`` periods later, always within the minimum length of 80 ns. After
``rst_n`` rises, the flag and then the core reset are released through the same synchronizers, and
``reg_ack`` is unblocked only when the ``clk_reg`` side has seen the core out of reset.

Minimum lengths
  ``rst_n`` must be held low for at least 4 ``clk_reg`` periods (80 ns), so that the synchronizer into
  ``clk_reg`` sees it, with an edge to spare, before the flag that stops ``reg_ack`` and resets the
  core is set. ``rst_reg_n`` must be held low for at least 2 ``clk_reg`` periods (40 ns). That covers the
  core's side seeing the request level fall and lowering its acknowledge (three ``clk`` edges) before
  the port side leaves reset, so the first request after the reset starts a clean handshake.

Power-up
  Both clocks run, and both resets are asserted together for at least 80 ns. They may be released in
  either order. ``smp_ready``, ``dec_valid`` and ``dec_last`` are low while the core is in reset, and
  ``reg_ack`` is low while either side is in reset.

What each reset does to a transfer in flight:

=============== ================================================ ================================================ ================================================
port            ``rst_n`` alone                                  ``rst_reg_n`` alone                              both together
=============== ================================================ ================================================ ================================================
sample port     Works as usual until the core reset takes        No effect.                                       As for ``rst_n`` alone.
                effect. Then ``smp_ready`` falls, and the open
                block, every block in a pass and every block
                waiting to be sent are discarded with all the
                samples taken for them.
output port     Works as usual until the core reset takes        No effect.                                       As for ``rst_n`` alone.
                effect. Then ``dec_valid`` falls, also in the
                middle of a block, which is then cut off
                without its status word. The MAC must drop
                such a block.
register port   An access whose ``reg_ack`` rose before          ``reg_ack`` falls at once. An access in flight   ``reg_ack`` falls at once and the access is
                ``rst_n`` reached the ``clk_reg`` side was       is performed once, with the values captured      lost. Every register is back at its reset
                performed before the core reset, and a write     when it was taken, or not at all. The master     value, so the master repeats the access and
                made then is undone by the reset. Any other      cannot tell which and repeats it. A request      any setting after the resets.
                access waits and is performed once after the     still high after the reset is taken again as a
                core leaves reset, on the reset register file.   new access. The registers keep their contents.
                A ``reg_ack`` already high stays high with its
                ``reg_rdata`` until ``reg_req`` falls.
=============== ================================================ ================================================ ================================================

First access after a reset
  After ``rst_n``, the first sample can be taken in the first cycle in which ``smp_ready`` is high
  again, and it must be a burst 0 sample to open a block. A register request may be raised in any cycle,
  also during the core reset, and is acknowledged after the core has left reset. After ``rst_reg_n``, the
  master may raise ``reg_req`` in the first ``clk_reg`` cycle after the reset rises. The slice takes it
  once its side has left reset, two ``clk_reg`` edges after ``rst_reg_n`` rises.

In ``shift`` mode ``scan_mode`` takes both resets straight from their ports, and the tester holds them
high while shifting.

Integration notes
=================

Clocks
------

======================= ============================= =========================================================
clock                   ``func``                      ``shift``
======================= ============================= =========================================================
``clk``                 137 MHz (7.30 ns)             25 MHz (40 ns)
``clk_reg``             50 MHz (20 ns)                25 MHz (40 ns)
======================= ============================= =========================================================

The two clocks are asynchronous, and the slice needs no phase relation between them. Only
the register handshake and the resets cross between them, through synchronizers. Setup uncertainty is
0.22 ns and hold uncertainty 0.05 ns in both modes. Timing is signed off at the slow corner (1.08 V,
125 C) for setup and at the fast corner for hold, with 5% OCV.

Pin edges
---------

The pins follow the data flow. The front end sits by the radio interface in the far corner of the
chip, so samples enter on the west edge, where the ingress writes the sample store. The receiver then
works from west to east, through the estimator, the equalizer, the combiner and the decoder, so decoded
blocks leave on the east edge towards the MAC. The register port, ``clk_reg``, ``rst_reg_n`` and the
test pins are on the south edge, at the south-east corner that the bottom macro row leaves open.

===== =======================================================================================
edge  pins
===== =======================================================================================
west  ``clk``, ``rst_n``, ``smp_valid``, ``smp_ready``, ``smp_iq``, ``smp_tag``
east  ``dec_valid``, ``dec_ready``, ``dec_data``, ``dec_last``
south ``clk_reg``, ``rst_reg_n``, ``reg_*``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
===== =======================================================================================

Timing budgets
--------------

========= ====== ====== ========== =============================================================
interface period budget left       how the block meets it
========= ====== ====== ========== =============================================================
samples   7.30   4.75   2.33 ns    registers at the west edge for every input, and ``smp_ready`` from a register there
output    7.30   3.3    3.78 ns    a two-entry buffer at the east edge with registered outputs
registers 20     8      11.78 ns   registers near the south-east corner
========= ====== ====== ========== =============================================================

Periods and budgets are in ns, and the time left is what remains of the period after the budget and the
0.22 ns setup uncertainty.

The west budget is 65% of the period, because the front end's route from the far corner has no room for
pipeline flops. The 2.33 ns that it leaves drop to about 2.1 ns once the register's setup time and clock
skew are taken off, which is enough only for the pin wire and a register at the edge. Port registers are
clocked within 500 ps of the mean clock arrival. The budgets assume a driver like ``sg13g2_buf_4`` on each
input and a load of 20 fF on each output.

Scan
----

Scan is full, with eight chains. Chains 0 to 6 are on ``clk`` and chain 7 is on ``clk_reg``, so no chain
crosses a clock domain and no lockup latches are needed. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The modes are set as follows:

=========== ============= =========== ====================================================================
mode        ``scan_mode`` ``scan_en`` effect
=========== ============= =========== ====================================================================
``func``    0             0           normal operation
``shift``   1             1           chains shift, resets come straight from their ports, clock gates pass
                                      the clock, memory enables are held off
=========== ============= =========== ====================================================================

No chain ends on the first stage of a synchronizer.

Power
-----

The block's supply pins (``VDD`` and ``VSS``) are its TopMetal1 straps. Signals and the block's own grid
use Metal1 to TopMetal1, and TopMetal2 belongs to the chip grid, whose straps are taken to run every
75.6 um across the block. Their crossings with the TopMetal1 straps are the feed points. The static IR
drop limit is 2% per rail for the block, measured from those feed points. The chip grid's own drop up
to the feed points adds to it, so chip integration must hold the drop of both levels together within the
chip's limit.

The outline is a rectangle 1.6 times as wide as it is tall, about 2,540 by 1,590 um (est.), and is fixed
at RTL freeze. Macros and pins do not move in the ECO revisions, which keep these ports and make the two
reserved registers writable.
