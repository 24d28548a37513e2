Lanes and alignment
===================

Four lane buffers (``lane_rx``) take the ADC words from the pins on their own
recovered clocks, and the aligner (``lane_align``, which contains the four
buffers) turns them into one block of 16 consecutive samples per core cycle.
Each buffer holds eight words. The aligner finds the frame marker on every
lane, then reads all four lanes in lockstep, one half-word (four samples) per
lane per cycle. Every read checks a lap bit stored with the word, so a buffer
that over- or underflows is found at the first read it spoils, and no block
built from it leaves the aligner.

Sample and lane mapping
-----------------------

Lane *n* carries samples 4m + n of the stream. A lane word holds eight
consecutive samples of its lane, the oldest in bits 9:0, and word 0 of every
32-word frame carries the marker, so a frame is 1,024 samples or 64 blocks. One
block takes the same half-word *h* of word *w* from all four lanes:

.. list-table::
   :header-rows: 1

   * - block field
     - source
   * - ``blk_data[10k+9:10k]``, k = 4j + n
     - lane *n*, bits ``40h + 10j + 9 : 40h + 10j`` of its word *w*
   * - stream sample of ``blk_data[10k+9:10k]``
     - 32w + 16h + k
   * - ``blk_frame_pos``
     - 2 (*w* mod 32) + *h*

For example, the block at frame position 3 holds samples 48 to 63 of the
frame. Sample 50 (k = 2) comes from lane 2, word 1, bits 49:40.

Lane buffer
-----------

On every ``rx_clkn`` edge the word on the pins is written into one of eight
entries. Each entry has its own clock gate (``clock_gate``, test enable on
``scan_en``), whose enable is a rotating one-hot register. An entry is 82 bits:
the word, the marker and the lap bit, which is bit 3 of the 4-bit write
pointer. The pointer counts in Gray code (``write_gray_q``) and reaches the core
through four ``sync_bit`` synchronizers.

The core side keeps a read pointer of a word and a half, with a registered
one-hot select of the entry. The entry-to-read path is one 8-way AND-OR per
bit into an 80-bit read register, which also takes the entry's marker and lap
bit, and the half is chosen after that register. Two falling-edge flops take the lap bit of the entry half a cycle
before and half a cycle after each read, and a rising-edge flop behind each one
gives them half a cycle to settle. A read passes when the lap bit at the read,
before the read and after the read all equal bit 3 of the read pointer.

The aligner drives three read commands, applied at the next edge: flush (the
read pointer jumps to the synchronized write pointer), drop (skip the head
word) and advance (next half-word). The lock that the core sees is the lane's
write reset, synchronized by ``sync_bit``. This is the lock pin stretched by the
reset synchronizer, so the core sees every drop that restarted the write
pointer, even a short one.

Elastic buffer budget
---------------------

We count time from the ``rx_clkn`` edge that writes a word (*w*). The terms
are listed below.

.. list-table::
   :header-rows: 1

   * - term
     - value
     - meaning
   * - *T*
     - 888.9 ps
     - core cycle; a lane word lasts 2 *T*
   * - *d*
     - at most 600 ps
     - Gray path, pointer flop to first synchronizer flop (the constraints hold it to 600 ps, inside the 700 ps bound of the specification)
   * - *s*
     - 50 ps
     - setup window of the first synchronizer flop (setup at SS is at most 43 ps for slews up to 80 ps)
   * - *e*
     - at most 300 ps
     - entry flop to any read-side flop (read register, lap samplers)
   * - *u*
     - 50 ps
     - setup of a read-side flop

The synchronizer window is counted at the flops' clock pins, as in Data
Synchronization Issues in GALS SoCs (section 4), because the clock trees of
both domains shift the instant at which a crossing is sampled. A pointer
change is taken by the first synchronizer flop at the edge *a*, with
*w* < *a* ≤ *w* + *d* + *s* + *T*. The second flop shows it at *a* + *T*, the
read register holds the head word at *a* + 2 *T*, and the aligner sees its
marker in that cycle. So a marker is seen between 2 *T* = 1.78 ns and
*d* + *s* + 3 *T* = 3.32 ns after it is written, a spread of *d* + *s* + *T* =
1.54 ns. The lockstep read starts in the cycle after the last marker is seen:
the marker words are read (first half-word) at *r1* = *a* + 3 *T* of the
latest lane and the second half-word at *r2* = *r1* + *T*.

Take four words of skew, with the latest lane seen as late as possible. Its
marker is written at 0 and its second half-word read at
*d* + *s* + 5 *T* = 5.09 ns. The earliest lane wrote its marker word 8 *T*
earlier, and its word 8 overwrites that entry at 8 *T* = 7.11 ns. With a check
at the read only, 2.02 ns of early margin would remain. The check half a cycle
after the read takes *T* / 2 of it:

  early margin = 8 *T* − (*d* + *s* + 5 *T*) − *T* / 2 = 2.5 *T* − *d* − *s* = 1,572 ps.

The delay from the entry flop to the sampler is not subtracted, because it is
at least the flop's clock-to-output delay, which exceeds the sampler's setup.

For the late margin take the latest lane seen as early as possible, *a* just
after *w*. Its word 1 is written at 2 *T* and first read at *a* + 5 *T*. The
check half a cycle before that read must already see the new lap bit:

  late margin = 5 *T* − *T* / 2 − 2 *T* − *e* − *u* = 2.5 *T* − *e* − *u* = 1,872 ps.

Every other lane has more margin in both directions. The guaranteed wander
tolerance after alignment is therefore ±1.5 ns. This leaves 72 ps for the
skew between a lane's pointer register and its entry flops, which sit on one
local ``rx_clkn`` branch. With the full 700 ps Gray path the early margin
would be only 1,472 ps, which is why the Gray bits are constrained tighter
than the specification requires. The unit bench runs with zero entry delay and shows the same phase
dependence. With a 550 to 700 ps Gray path, losses came at 1.80 ns of early
and 3.54 ns of late wander, both inside the bounds of [1.47, 2.56] ns and
[2.77, 3.86] ns that the terms above give for that path at *e* = 0. The run with ±1.40 ns of
wander had no loss.

Lap-bit window and its constraint
---------------------------------

A write can land while its entry is being read. At one edge some bits of the
read register may then hold the old word and some the new one, while the lap
bit alone shows either. The lap bit is therefore sampled on the falling edges
half a cycle before and after every read. If a write's lap bit changed before
the sample that came before the read, or after the sample that came after it,
then all of the write's bits reached the read register outside the read's
setup and hold window, provided that

  (spread of entry-to-read delays) + *u* + hold + (skew between rising- and
  falling-edge read flops) + (duty-cycle error of ``core_clk``) < *T* / 2 = 444 ps.

Skew and edge jitter enter here as they do in any half-cycle path (Timing
Issues in Digital Systems, the sections on clock skew and jitter).

The constraints give every path from an entry flop to the read register, the
marker and lap flops and the two falling-edge lap samplers a
``set_max_delay -datapath_only 0.30``, with the reason "lane entries are read
only within a verified lap-bit window". Because the minimum delay is above
zero, the spread is below 300 ps, and 144 ps remain for setup (43 ps), hold
(30 ps), the skew between the read flops of one lane and the duty-cycle error.
The select paths from the read pointer into the multiplexers are ordinary
``core_clk`` paths, and the paths into the falling-edge samplers have half a
cycle.

A half-word block is released only after the read after it has passed too,
which adds the lap bit at that next read (and the sample before it) to the
block's own window. So the first half-word of a word is released once the
entry was stable from half a cycle before its read to the second read. The
second half-word is released once the entry was stable until half a cycle
after its read.

Marker search
-------------

The search runs only while all four lanes are usable and the stream is not
aligned. Each lane drops words until its head carries a marker whose lap bit
matches. The head is then held and read again every cycle. After a drop the
read register repeats the word just left. For this reason the marker and lap bit of the
following entry are registered at the same edge and stand in for the head, so
a lane drops one word per cycle and any backlog drains faster than words arrive.

When all four heads hold a marker, the lockstep read starts at once: in that
cycle every lane advances to its second half-word, and the re-read at the next
edge is the first half-word of the frame. All markers of one frame are seen
within 9 cycles of the first one. The latest lane is written at most 8 *T*
later and seen at most *d* + *s* + 3 *T* after its write, against at least
2 *T* for the first lane. That gives less than 9 *T* + *d* + *s* = 9.84 *T*,
and so at most 9 whole cycles. If the other markers have not all been seen by
the ninth cycle after the first held one, every held marker is dropped and
the search goes on at once. No lane is declared lost for this.

Example: skew of four words, lane 0's marker written at word time 0 and lane
3's at word time 4, all lanes usable at word time 3. The markers of lanes 0 and
1 were seen before the search began and were dropped. Lanes 2 and 3 are held.
Nine cycles after lane 2's marker, both are dropped. Lane 0's next marker, at
word time 32, is held, lanes 1 to 3 follow within 8 cycles, and the stream
aligns on that frame (the bench aligns 35.5 words after the lanes became
usable, with no loss). Holding the markers until a lane overflowed would have
found the same frame. The timeout keeps the held lanes' buffers below full
instead (the bench checks that every occupancy stays under 8 during the search).

A head whose lap bit disagrees, or more than eight words seen unread, means
that the pointers no longer agree, for example after a write reset. The lane is
then flushed, which is not a loss.

Loss and requalification
------------------------

While aligned, a lane is lost at once when any of these occurs:

- a read fails its lap-bit check (before, at, or after the read);
- a read shows a marker where the frame has none, or none on word 0 of a frame;
- its synchronized lock is low;
- its synchronized write pointer has not moved for 16 core cycles.

The last two also apply when the stream is not aligned. A loss clears
``aligned`` and flushes all four lanes, and the lost lane stops being usable.
If the stream was aligned, ``loss_count`` counts one. The block whose
release waited on the failed read, and every later one, is not released. The
loss is found at the first read whose window meets a write, and the bench
checks this against the write and read times.

A lost lane becomes usable again only when all three of these hold, each
counted from its last loss:

- its pointer has advanced by 1,024 words with lock high (lock low restarts the count);
- a whole window of 1,024 core cycles, starting after the loss, has counted 510 to 514 words;
- a marker with a matching lap bit has been seen at its head.

A recovered clock can report lock while its frequency is still settling
(RF2TTC and QPLL behavior during interruption or switch of the RF-BC source,
section II.C). The rate window keeps such a lane out: a lane 1% fast counts
517 words per window and is never used again while it stays fast. After a
core reset every lane starts in this state, so the first alignment comes
about 2,100 cycles after the reset.

Latency
-------

Counted from the core edge after the last word of a block is valid at the pins
(700 ps after the previous ``rx_clkn`` edge, so at most 1.08 ns before its
write), the block register is loaded at most
1.08 ns + *d* + *s* + 7 *T* = 9.06 *T* later at alignment. So the latency is 9
cycles at most. Wander within the tolerance can add 1.47 ns, which gives 10
cycles, the sum of the architecture's rows for these units (4 + 2 + 2 + 1 +
1). The bench measures at most 8 cycles without wander and 10 with ±1.40 ns.

Ports of ``lane_align``
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - description
   * - ``core_clk``, ``core_reset``
     - in
     - ``core_clk``
     - core clock, synchronous active-high reset from the top's ``reset_sync``
   * - ``core_rst_n``
     - in
     - async
     - reset pin, asserts each lane's write reset
   * - ``scan_en``, ``scan_mode``
     - in
     - static
     - clock gate test enable, reset synchronizer bypass
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - own
     - recovered lane clocks
   * - ``laneN_data[79:0]``, ``laneN_marker``, ``laneN_lock``
     - in
     - ``rx_clkN``
     - lane word, frame marker, PHY lock (lock is also taken asynchronously)
   * - ``timebase_sync``
     - in
     - ``core_clk``
     - registered; when seen high at an edge, ``blk_time`` reads 0 at the next edge
   * - ``blk_valid``
     - out
     - ``core_clk``
     - a block is on ``blk_data``; 1 in every cycle of an aligned stream
   * - ``blk_first``
     - out
     - ``core_clk``
     - first block after an alignment, no history before it
   * - ``blk_data[159:0]``
     - out
     - ``core_clk``
     - 16 samples, oldest in bits 9:0; loaded in every cycle, valid only with ``blk_valid``
   * - ``blk_frame_pos[5:0]``
     - out
     - ``core_clk``
     - block index in the frame, 2 x word + half
   * - ``blk_time[39:0]``
     - out
     - ``core_clk``
     - time base, +1 per cycle, so consecutive blocks differ by 1
   * - ``aligned``
     - out
     - ``core_clk``
     - lockstep read running (rises two cycles before the first block)
   * - ``lane_usable[3:0]``
     - out
     - ``core_clk``
     - lane qualified and not lost
   * - ``loss_count[15:0]``
     - out
     - ``core_clk``
     - realignments caused by a loss, saturating
   * - ``occupancy[15:0]``
     - out
     - ``core_clk``
     - per lane (lane 0 in bits 3:0), synchronized write pointer minus read pointer in words, one cycle old

Ports of ``lane_rx``
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``rx_clk``, ``lane_data[79:0]``, ``lane_marker``, ``lane_lock``
     - in
     - lane pins
   * - ``core_clk``, ``core_rst_n``, ``core_reset``, ``scan_mode``, ``scan_en``
     - in
     - as for ``lane_align``
   * - ``read_flush``, ``read_drop``, ``read_advance``
     - in
     - read commands for the next edge, in that priority; a drop is issued only at half 0
   * - ``lock_sync``, ``write_pointer[3:0]``
     - out
     - synchronized lock (write reset released) and write pointer, binary
   * - ``occupancy[3:0]``
     - out
     - registered write pointer minus read pointer
   * - ``read_data[39:0]``, ``read_marker``
     - out
     - read register
   * - ``read_match``, ``after_match``
     - out
     - lap bit at and before the read in the register; after the previous read
   * - ``head_valid``, ``head_marker``, ``head_match``
     - out
     - head word known written, its marker, its lap bit matches (for the search)

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect on the lanes
     - minimum length
   * - ``core_rst_n`` low
     - ``core_reset`` clears the aligner, the qualification of every lane, ``loss_count``, the time base and ``blk_valid`` at the first edge. Through each lane's ``reset_sync`` it stops the lane's writes and clears its write pointer, and ``timebase_sync`` is ignored. After release all lanes requalify.
     - 30 ns for the block (see Resets, Minimum lengths), of which the lanes need 6 core cycles with the lane clocks running
   * - lane *n* write reset (``laneN_lock`` low or ``core_rst_n`` low)
     - lane *n* writes nothing and its write pointer returns to 0. The core sees the lock low, so the lane is lost and the stream realigns once it has requalified. The other lanes and the core are untouched.
     - none beyond the reset flop's minimum pulse (about 50 ps at SS)
   * - ``ring_rst_n``
     - none
     -

The 6 cycles cover one lane cycle for the write pointer to clear (1.78 ns),
the Gray path and window (0.75 ns) and two synchronizer stages (1.78 ns), so
the cleared pointer is in the core before ``core_reset`` falls (it stays high
for two edges after the pin). A lane whose clock is stopped has its lock low
and is held in reset by it. The write reset of a lane is released on the
second ``rx_clkn`` edge after its lock and ``core_rst_n`` are both high. Every
lock drop is therefore seen by the core for at least one lane cycle (two core
cycles, more than *T* + *s*), so no drop can restart the write pointer unseen.

Verification
------------

The unit bench (``make -C tests/unit/lane``) drives the four lanes from
independent clocks with phase wander, skew, dropouts and frequency offsets,
and checks every released block sample by sample against the stream. For each
released block it also checks that the lane's write came at least half a cycle
before the word's first read, and that the overwrite came at least half a cycle
after the block's read. It runs twice: with the RTL synchronizer, and with a
model of it that adds a 550 to 700 ps Gray path per bit and takes a change
inside the 50 ps setup window at random.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - result
   * - ``skew0``, ``skew4``
     - alignment at zero and four words of skew, 3,000 blocks
     - no loss, latency 8 (7 with the RTL synchronizer)
   * - ``wander``
     - four words of skew, ±1.40 ns of wander, each lane both ways
     - no loss, latency 10
   * - ``overflow``, ``underflow``
     - earliest lane moved early (latest lane late) by 1.5 ps per word until lost, twice each
     - lost at 1.80 ns and 3.54 ns, at the first read whose window meets a write, no spoiled block
   * - ``retry``
     - usable at lane 0's word 3 of the frame, four words of skew
     - held markers dropped, aligned on the next frame, no loss
   * - ``dropout``
     - lane 2 drops lock and clock, returns at a new phase
     - one loss, usable 1,028 words after lock returned, realigned
   * - ``fast``
     - lane 1 1% fast with lock high
     - lost after 477 words, stays out, no block, one loss
   * - ``reset``
     - ``core_rst_n`` for 6 cycles in mid-traffic, ``timebase_sync`` in the first cycle after
     - cleared at once, time base 0 then 1, realigned

With the check after the read removed, ``overflow`` fails. With the check
before the read removed, ``underflow`` fails. Without the search timeout,
``retry`` fails. Without the rate check, ``fast`` fails.
