Datapath
========

From ``lane_align`` on, the core sees one 160-bit block of 16 consecutive
samples per cycle. Everything below is defined per block, so the reference
model and the RTL agree bit for bit as long as blocks arrive without gaps.
Between two blocks flagged ``first`` they always do: a gap in the stream is a
loss, and the next block after it carries ``first``.

Number formats
--------------

Samples are 10-bit two's complement. All other values are integers with the
units below. ``floor`` rounds towards minus infinity, ``trunc`` towards zero,
and ``>>>`` is an arithmetic shift (a floor division by a power of two).

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - unit
   * - block time ``T``
     - 40 bits, unsigned
     - core cycles since ``timebase_sync``; consecutive blocks differ by 1
   * - time stamp ``t_abs``
     - 48 bits, unsigned, wraps
     - 1/256 sample
   * - fit time ``t16``
     - ``t_abs >> 4``
     - 1/16 sample
   * - interval ``I``
     - 20 bits, unsigned
     - 1/256 sample
   * - frequency ``f``
     - 16 bits, unsigned
     - 18 GS/s x 256 / 2^25 = 137.33 kHz per code (1 GHz is code 7,282)
   * - slope ``b``
     - 28 bits, signed
     - 2^-24 codes per 1/16 sample
   * - intercept ``a``
     - 32 bits, signed
     - 2^-8 codes
   * - entry slope ``slope20``
     - 20 bits, signed
     - 2^-16 codes per 1/16 sample (``b >>> 8``)
   * - duration ``dur``
     - 28 bits, unsigned, saturating
     - 1/16 sample

``timebase_sync`` is a one-cycle pulse. The record of a segment that is open
at the sync, and a compare that uses it, are undefined.

Crossing detection
------------------

Two registers set the hysteresis, ``THR_HIGH`` and ``THR_LOW`` (10-bit
signed). For each sample ``s[k]`` of a block we form ``hi[k] = s[k] >= THR_HIGH``
and ``lo[k] = s[k] <= THR_LOW``. The arm state runs across the block and
from block to block::

    armed_before[0] = armed state left by the previous block (0 after first)
    fire[k]         = armed_before[k] & hi[k]
    armed_after[k]  = lo[k] | (armed_before[k] & ~hi[k])
    armed_before[k+1] = armed_after[k]

A rising crossing is reported at every ``k`` where ``fire[k]`` is set. The
arm state is a set/reset prefix over 16 samples, so it is computed as a
parallel prefix rather than a ripple. Note that ``fire[k]`` implies
``s[k-1] < THR_HIGH <= s[k]``, where ``s[-1]`` is the last sample of the
previous block. With ``THR_LOW >= THR_HIGH`` the rules above still say
which samples fire, and a sample from ``THR_HIGH`` to ``THR_LOW`` both fires
and arms, so the next sample fires again if it is at least ``THR_HIGH``.
They do not define every time stamp and frequency of such crossings, as the
section "Overlapping thresholds" below gives.

The first ``K = CROSSING_SLOTS`` crossings of a block, in order of ``k``,
go to slots 0 to ``K-1``. If more than ``K`` fire, the rest are dropped,
``OVERFLOW_COUNT`` counts the block (16 bits, saturating) and the next
crossing in a later block has no valid interval.

Interpolation
-------------

Each slot carries ``n = s[k] - THR_HIGH`` (0 to 1,022) and
``d = s[k] - s[k-1]`` (1 to 1,023 when ``THR_LOW < THR_HIGH``). The crossing
lies ``n/d`` of a sample before ``s[k]``::

    frac  = floor(256 * n / d)            0 to 255, by restoring division
    t_abs = (T * 4096 + 256 * k - frac) mod 2^48

Interval and frequency
----------------------

Crossings are ordered by block and then by slot. Each crossing's interval is
``I = (t_abs - t_abs_prev) mod 2^48``, taken from the previous crossing,
whether in an earlier slot of the same block or in an earlier block. The
interval is valid when a previous crossing exists since the last ``first``
block, no crossing was dropped between the two, and ``I < 2^20``. Otherwise
the frequency is marked invalid. A crossing with an invalid interval still
becomes the previous crossing of the next one. With ``THR_LOW < THR_HIGH``
the shortest interval that the hysteresis allows is 257, so no division by
zero occurs::

    f = min(65535, floor(2^25 / I))       when the interval is valid
    f = 0, f_valid = 0                    otherwise

Overlapping thresholds
----------------------

With ``THR_LOW >= THR_HIGH`` a crossing can follow another one in the
previous sample, so ``s[k-1] >= THR_HIGH`` and the ranges of ``n`` and ``d``
above no longer hold. The registers accept this setting, but release 1.1
defines only part of its results. The second crossing of such a pair is
defined when ``s[k]`` is exactly ``THR_HIGH`` (``n = 0``, ``d < 0``,
fraction 0). Otherwise its fraction is out of range or has no value:

.. list-table::
   :header-rows: 1

   * - ``s[k]`` against ``s[k-1]``
     - ``n`` and ``d``
     - ``floor(256 * n / d)``
   * - higher
     - ``n >= d > 0``
     - 256 or more (256 when ``s[k-1] = THR_HIGH``)
   * - equal
     - ``d = 0``
     - none
   * - lower, but above ``THR_HIGH``
     - ``n > 0``, ``d < 0``
     - negative

The 8-bit fraction can hold none of these, so the results below are
undefined. Everything else, the crossing count, ``OVERFLOW_COUNT`` and the
slots taken, is defined as above.

.. list-table::
   :header-rows: 1

   * - result
     - undefined for
   * - fraction and ``t_abs``
     - the second crossing of such a pair
   * - interval, ``f`` and ``f_valid``
     - that crossing and the next one, whose interval is taken from its
       ``t_abs``. The interval can be 0 (for example ``s[k-1] = THR_HIGH``
       and ``s[k]`` higher), which has no reciprocal, below 257, or a
       wrapped negative value
   * - segment sums, lines, closed segment records, log words and triggers
     - every segment that takes such an ``f``

The trend entry of such a crossing is written, but its contents are
undefined. The bench case ``hysteresis`` uses the setting with the second
crossing of each pair exactly at ``THR_HIGH``, and ``hysteresis_overlap``
drives the undefined pairs.

Segments and their sums
-----------------------

A segment is a run of crossings that lie on one straight line of frequency
against time. Each segment has a number (8 bits, wrapping), an origin block
``O`` (the block time of the block in which it opened), a start time
``t16_start`` and a flag ``start_valid``. Fit time is counted from the origin
in 1/16 sample::

    t_rel = t16 - 256 * O                 signed, at least -16
    t_blk = t16 - 256 * T                 signed, -16 to 255

Each crossing with ``f_valid`` adds the terms ``(1, t, f, t*t, t*f)`` to the
five sums ``S0`` to ``S4`` of the open segment, with ``t = t_rel``. The sums
are kept in carry-save form and resolved only by the solver. Each sum also
tracks the block time of its first and last accumulated crossing.

The fit window is 2,048 blocks. From the first block with
``T - O >= 2048`` on, the segment is expired and adds nothing more, so
``t_rel < 2^19`` and the widths below never overflow (``N <= 3 * 2048``).

.. list-table::
   :header-rows: 1

   * - sum
     - content
     - width
   * - ``S0``
     - N, the crossing count
     - 13 bits
   * - ``S1``
     - sum of ``t``
     - 33 bits signed
   * - ``S2``
     - sum of ``f``
     - 29 bits
   * - ``S3``
     - sum of ``t*t``
     - 52 bits
   * - ``S4``
     - sum of ``t*f``
     - 49 bits signed

Block processing (the accumulate step)
--------------------------------------

Blocks reach the accumulate step ``A`` in order, one per cycle. ``A(b)``
does exactly one of the following for block ``b``, in this order of
precedence:

1. ``first`` is set: the open segment, if any, is discarded (no log entry,
   no compare), the compare state is cleared, the line register is
   invalidated, and the next segment opened will have ``start_valid = 0``.
   Then the block is handled as in step 5.
2. The segment is open, expired, and has no line: it is discarded as in
   step 1, except that the next segment opened will have ``start_valid = 1``
   and block ``b`` itself opens nothing. This stops a tail fragment with no
   line from disabling the trigger for good.
3. The segment is open and has a line, and some slot of ``b`` holds a
   crossing with ``f_valid`` whose hop flag (next section) is set. The first
   such slot ``h`` is the hop. The segment closes at the hop crossing and a
   new one opens with ``O = T(b)``, ``t16_start`` = the hop crossing's
   ``t16``, ``start_valid = 1``, and sums made of the crossings in slots after
   ``h`` with ``t = t_blk``. The hop crossing itself goes into neither
   segment, because its interval spans the hop. The line register is
   invalidated.
4. The segment is open and not expired: the block's crossings with
   ``f_valid`` are added.
5. No segment is open: if the block has a crossing with ``f_valid``, a
   segment opens with ``O = T(b)``, ``t16_start`` = the ``t16`` of the first
   such crossing, and sums of all of them with ``t = t_blk``.

The only one-cycle loop in the fit is ``sums <= hop ? terms_after_hop :
sums + terms_all``, a 4:2 compressor and a multiplexer behind a registered
hop mask. The terms reach the loop in carry-save form too, so the compressor
takes four inputs. The segment's "has a line" state is the line register's
valid bit and its segment number matching the open segment.

Lines and the solver
--------------------

Solve ticks fall on the last block of every ADC frame (frame position 63),
so they are tied to the sample stream and not to the block time. At the tick
``A(B)`` of an open, unexpired segment, the sums after block ``B`` are
copied with the segment number, the first and last crossing blocks, the
origin and ``t16_start``. The solver then computes, with exact integers::

    det  = S0*S3 - S1*S1
    num  = S0*S4 - S1*S2
    b    = sat28(sign(num) * floor(|num| * 2^24 / det))
    X    = S2 * 2^24 - b * S1
    a    = sat32(sign(X) * floor(floor(|X| / 2^16) / S0))
    p    = floor(b * (t16_start - 256*O) / 2^16)
    f_start = clamp(floor((a + p) / 256), 0, 65535)
    slope20 = b >>> 8

where ``sat28`` and ``sat32`` saturate to the signed range. The result is
accepted only when ``S0 >= 8``, the last and first crossing blocks lie at
least 32 blocks apart, and ``det > 0``. This keeps a segment with one or two
crossings from getting a line through noise and flagging a false hop.

An accepted result is written to the line register together with ``A(B+60)``
(60 cycles after the snapshot), unless the segment has closed or been
discarded by then, in which case it is dropped. A result that arrives for a
closed segment is never given to its successor. Results that are not
accepted change nothing, and the segment keeps its previous line.

The residual of block ``b`` uses the line register as it stands after
``A(b-4)``, because the residual pipeline reads it three cycles ahead of the
accumulate step. A result snapshotted at ``B`` therefore first takes part in
the residuals of block ``B+64``.

Residual and hop flag
---------------------

For each slot with ``f_valid``, against the line ``(a, b)`` read as above::

    pred = a + floor(b * t_rel / 2^16)
    r    = 256 * f - pred
    hop  = line valid and (r > 256 * HOP_TOL or r < -256 * HOP_TOL)

The flag carries the line's segment number, and ``A(b)`` uses it only if that
number equals the open segment's. Blocks that were read against a line which
has since been closed are therefore ignored.

Minimum segment length
----------------------

A new segment needs a snapshot with its crossings at least 32 blocks apart,
and snapshots fall every 64 blocks. The earliest line reaches the residuals
64 blocks after the snapshot, so the shortest segment that can close is
32 + 64 = 96 blocks when the hop falls just before a tick, and up to
32 + 63 + 64 = 159 blocks otherwise. The compare below is sized for
segments of at least 96 blocks.

Closed segment record
---------------------

A hop at ``A(b)`` closes the segment with the record below, taken from the
line register as it stands when ``A(b)`` runs (its last solved line)::

    slope20, f_start                       from the line register
    dur     = min(2^28 - 1, t16_hop - t16_start)
    stamp   = t16_hop[31:0]
    start_valid

Template compare
----------------

A template entry is one 64-bit word: ``slope20`` in bits 63:44, ``dur`` in
bits 43:16 and ``f_start`` in bits 15:0. Entry ``i`` (0 to 1,023) is word
``i >> 2`` of template SRAM ``i mod 4``, so one read of the four banks gives
four consecutive entries. A segment matches entry ``e`` when::

    |slope20 - e.slope20| <= TOL_SLOPE
    |dur - e.dur|         <= 16 * TOL_DURATION
    |f_start - e.f_start| <= TOL_FREQ

The template length ``P`` (register ``TEMPLATE_LEN``, reset to 0) enables
the compare when it is not zero. Because matching with a tolerance is not
transitive, the prefix (failure) links of exact string matching give false
and missed triggers. Instead the compare tracks every live prefix in a
1,024-bit vector. For each compared segment ``s``::

    live_s[0] = match(s, e_0)
    live_s[i] = live_{s-1}[i-1] & match(s, e_i)     for 0 < i < P

and the trigger fires when ``live_s[P-1]`` is set. After a trigger the vector
is cleared, so the next trigger needs a whole new sequence. A segment with
``start_valid = 0`` is neither compared nor learned, since its true start
was not seen. The vector is also cleared by a ``first`` block, by a
discarded segment (step 2 above) and by arming.

Updating the vector means reading all ``P`` entries, four per cycle, so a
sweep takes up to 256 cycles while segments can close every 96. Two things
keep this off the trigger path. First, entries ``P-1``, ``P-2`` and ``P-3``
are held in registers, loaded when the template is armed, and each closed
segment is compared with them at once. The trigger for segment ``s`` is::

    match(s, e_{P-1}) & match(s-1, e_{P-2}) & match(s-2, e_{P-3}) & live_{s-3}[P-4]

with the terms beyond ``P`` taken as 1. Segment ``s-3`` closed at least 288
cycles earlier, so its sweep has finished. Second, the sweeps run on a ring
of 256 word addresses that turns whenever a sweep is active. A segment joins
the ring at the current address and leaves after one full turn, so up to
three sweeps run in lockstep on the same reads, the oldest first in the
chain. Each sweep keeps the carry bit ``live[4h-1]`` from the previous word.

Learning
--------

Writing 1 to ``CTRL.learn`` clears ``LEARN_COUNT``, sets ``TEMPLATE_LEN`` to
0 and starts learning. Each closed segment with ``start_valid`` is then
written as entry ``LEARN_COUNT``, which advances. Learning ends when
``CTRL.learn`` is written 0 or the 1,024th entry is written, and
``TEMPLATE_LEN`` then takes ``LEARN_COUNT`` and the template is armed. A
write to ``TEMPLATE_LEN`` arms a template that was written over the ring; it
is ignored while learning. Arming loads the three last entries and clears the
vector, and the compare stays off until the load is done.

Trigger word
------------

``trig_valid`` is high for one cycle and ``trig_word`` holds the closing hop
crossing's ``t16[31:0]``, the time of the trigger in 1/16 sample of the
block time base. ``trig_word`` keeps the last issued word, through a core
reset too, and is undefined before the first trigger. ``TRIG_COUNT`` counts
triggers (16 bits, saturating).

Trigger holdoff
---------------

Release 1.1 adds a holdoff for the acquisition memory, which after a
trigger fills its post-trigger record and cannot take another trigger until
then. The holdoff time ``H`` is 21 bits, ``HOLDOFF_HI[4:0]`` above
``HOLDOFF_LO``, in whole core cycles: 0 to 2,097,151 cycles (1.864 ms at
1.125 GHz). It resets to 0.

Terms: the compare *fires* when it finds a match (the ``trigger_fire`` of
the compare, unchanged from release 1.0); a fire is *issued* unless a
holdoff is running, and then it is *held off*.

- An issued trigger starts a holdoff of the value ``H`` that the registers
  hold in the cycle of the fire. A fire ``d`` core cycles after an issued
  one is held off when ``1 <= d <= H`` and issued when ``d > H``. With
  ``H = 0`` every fire is issued and the block behaves exactly as
  release 1.0.
- An issued trigger is what release 1.0 called a trigger: ``trig_valid``
  for one cycle, ``trig_word``, ``TRIG_COUNT``, the freeze of the trend and
  log memories, and bit 2 of its segment's log word.
- A held-off fire is seen nowhere: no ``trig_valid``, ``trig_word`` keeps
  the last issued word, ``TRIG_COUNT`` stays, the memories do not freeze,
  and its log word has bit 2 clear. Only ``HOLDOFF_COUNT`` (16 bits,
  saturating) counts it. The compare is unchanged: it fires and clears its
  prefix vector as in release 1.0 whether the fire is issued or held off.
- ``STATUS`` bit 10 reads 1 while a holdoff is running.
- A held-off fire starts no holdoff and does not extend the running one.
- A write to ``HOLDOFF_LO`` or ``HOLDOFF_HI`` takes effect in the register
  at once, but a running holdoff keeps the length it started with; the new
  value applies from the next issued trigger. A write of 0 therefore does
  not end a running holdoff. Each half acts alone, so a trigger issued
  between the two writes of a new value takes the mixed value.
- A core reset ends a running holdoff and clears ``HOLDOFF_LO``,
  ``HOLDOFF_HI`` and ``HOLDOFF_COUNT``; the first fire after it is issued.
- A ring reset does not touch the core, so a running holdoff runs on and
  the registers keep their values.
- A fire in the cycle in which a write of 0 to ``CTRL.freeze`` releases the
  memories: an issued fire wins as in release 1.0 (the memories stay
  frozen and the counts are not restarted); a held-off fire is not seen,
  so the release takes place.
- Latency: the issue gate is one AND of the compare's fire register with a
  registered ``holding`` flag, ahead of the same port registers as in
  release 1.0, so an issued trigger keeps release 1.0's latency.

Trend and segment log
---------------------

Every crossing that takes a slot, with or without a valid interval, is
written to the trend memory as ``{t_abs[47:0], f}``. Crossing number ``c``
(10 bits, counting from the last release) goes to word ``(c >> 2) mod 256``
of trend SRAM ``c mod 4``. Consecutive crossings use different banks, so
the slots of one block never collide. Every closed segment (hops only, not
discards) goes to the segment log, number ``g`` to word ``(g >> 1) mod 256``
of log SRAM ``g mod 2``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - ``f_start``
   * - 47:28
     - ``slope20``
   * - 27:4
     - duration in samples, ``min(2^24 - 1, dur >> 4)``
   * - 3
     - ``start_valid``
   * - 2
     - this segment fired an issued trigger (release 1.1: not set for a held-off fire)
   * - 1
     - this segment was learned
   * - 0
     - the segment matched entry 0

A trigger or a write of 1 to ``CTRL.freeze`` freezes both memories: later
crossings and segments are not written, and ``TREND_NEXT`` and ``LOG_NEXT``
stop. A trigger on hop block ``b`` freezes after the crossings of block
``b+6``, which are already in the trend writer when ``trig_valid`` rises,
and after the log word of the segment that fired. A write of 0 to
``CTRL.freeze`` releases a frozen memory and restarts both counts at 0.
Both bits of ``CTRL`` act only on a change of state, because every write
carries both: writing ``learn = 1`` while learning does not restart it, and
writing ``freeze = 0`` while nothing is frozen changes nothing. The ring can then read every entry as a consistent record, the
newest one just below ``TREND_NEXT`` and ``LOG_NEXT``.
