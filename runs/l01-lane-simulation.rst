l01: lane simulation, 40,000 core cycles
========================================

``rupert_trg`` from ``rtl/`` at commit ``573242d`` ran for 40,000 core cycles
with four wandering lanes, four words of skew and one dropout and relock.
Every aligned block matched the sample stream, every lane buffer stayed
inside its bounds, the loss counter counted the dropout once and
``trig_valid`` never rose. The run is ``make lanesim`` (bench in
``tests/lanesim/``). It took 33 s to build in Verilator 5.046 with two jobs
and 1.5 s to simulate on one thread. The SRAM macro and the clock gating cell
are behavioural models in the bench folder.

Setup
-----

The lanes are frequency-locked to half the core clock (1,777.8 ps against
888.9 ps). Each has a static delay and a sinusoidal phase wander of 720 ps
amplitude, so a lane can move up to 1.44 ns away from its phase at the moment
the stream aligned. The tolerance is ±1.5 ns. The bench measures that
movement every cycle and fails if it goes beyond the tolerance. Lane 0 is the
earliest lane, so early wander is its overflow direction. Lane 3 is the
latest, four words behind lane 0, and late wander is its underflow direction.
The wander phases were chosen so that both lanes reach those directions.

.. list-table::
   :header-rows: 1

   * - lane
     - static delay
     - wander period (core cycles)
     - wander since alignment (ns)
   * - 0
     - 0.30 ns
     - 9,100
     - -1.44 to +1.18
   * - 1
     - 2 words + 1.25 ns
     - 7,300
     - -0.87 to +0.68
   * - 2
     - 1 word + 0.60 ns, after the relock 1 word + 1.50 ns
     - 8,200
     - -0.90 to +1.32
   * - 3
     - 4 words + 0.30 ns
     - 10,400
     - -1.40 to +1.43

Lane 2 drops out at cycle 14,000. Its lock falls and its clock stops for
700 ns. The clock then returns at a new phase, and lock follows 16 edges
later.

The stream is a tone of amplitude 400 that hops between periods of 40, 56 and
72 samples every 6,400 samples (400 blocks), in the order A, B, C, A, and so
on. The hops are phase-continuous. Lane *n* carries samples 32w + 4j + n in
word *w*, and word 0 of every frame carries the marker. The bench knows the
stream sample for every word a lane drove. On the first block after an
alignment it takes the newest word that all four lanes have driven at that
frame position, and from then on each block must be the next 16 samples. A
block that slipped by a whole frame would show up as a data mismatch, because
the stream does not repeat every 1,024 samples.

The probes are the outputs of ``u_lane_align`` (``blk_valid``, ``blk_first``,
``blk_data``, ``blk_frame_pos``, ``blk_time``, ``aligned``, ``lane_usable``,
``loss_count`` and ``occupancy``), read at every core cycle. ``trig_valid``
is read at the port. The register ring is driven through the top-level
testbench's ring controller.

Why a trigger would be false
----------------------------

Over the ring we set ``TOL_FREQ`` to 200 and ``TOL_DURATION`` to 256, and
load a two-entry template. Entry 0 is tone C (code 1,820, 102,400 sixteenths
of a sample long, flat) and entry 1 is tone B (code 2,340). Then
``TEMPLATE_LEN`` is written to 2, which arms it. The thresholds stay at their
reset values (64 and -64), which the tone crosses once per period. So
segments close at every hop and are compared. Each entry matches segments of
the stream, but in the stream C is always followed by A, never by B. Any
trigger is therefore false. The log words read back show the compare at
work. The C segments carry the entry-0 match bit and no segment carries the
fired bit. With the template A then B (``+first_entry_tone=0``) the same run
triggers every 1,200 cycles, once per A-B pair.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - requirement
     - result
   * - blocks checked sample by sample
     - every block of an aligned stream, in order, at the frame position its samples give
     - 34,968, no mismatch, no gap
   * - alignments
     - first block two cycles after ``aligned`` rises, with ``blk_first``, at frame position 0
     - 2 (cycles 2,123 and 16,908)
   * - latency, pins to block register
     - at most 10 cycles
     - 5 to 9
   * - occupancy while aligned
     - 0 to 8 (9 to 15 would be an overflow or a negative difference)
     - lane 0 5 to 6, lane 1 2 to 4, lane 2 4 to 5, lane 3 1 to 2
   * - occupancy during the marker search
     - below 8
     - at most 5 (56 cycles)
   * - ``loss_count``, ``LANE_LOSS_COUNT``
     - exactly 1, during the dropout
     - 1 and 1 (loss 3 cycles after the lock fell)
   * - lane 2 usable again
     - not before 1,024 words with lock high
     - 1,026.8 words after its lock returned
   * - other lanes
     - never lose their qualification
     - never did
   * - ``trig_valid``, ``TRIG_COUNT``
     - never high, 0
     - never high, 0
   * - ``OVERFLOW_COUNT``
     - 0
     - 0
   * - ``blk_time``
     - one more every cycle
     - held

Occupancy over time
-------------------

The table gives the range of each lane's ``occupancy`` field per window of
2,000 cycles. It covers only the cycles in which the stream was aligned, and
the range in the other cycles of the window is in parentheses. The bounds are
checked only while aligned and during the marker search, because after a
write reset the specification lets the difference run past eight words until
the lane is flushed. The widest wander is the largest phase movement of any
lane since the last alignment, positive for edges later than at the
alignment. The first window starts at cycle 48, four cycles after the core
reset ends.

================  =======  ======  ===============  ===============  ===============  ===============  ==================  ==========
core cycles       aligned  blocks  lane 0           lane 1           lane 2           lane 3           widest wander (ps)  loss_count
================  =======  ======  ===============  ===============  ===============  ===============  ==================  ==========
0 to 1,999        0        0       none (0 to 1)    none (0 to 1)    none (0 to 2)    none (0 to 1)    none                0
2,000 to 3,999    1,877    1,875   5 to 6 (1 to 4)  2 to 3 (1 to 2)  4 to 5 (1 to 4)  1 to 2 (1)       -862 (lane 1)       0
4,000 to 5,999    2,000    2,000   5 to 6           3                4 to 5           1 to 2           -1,388 (lane 0)     0
6,000 to 7,999    2,000    2,000   5 to 6           2 to 3           4                1                -1,436 (lane 0)     0
8,000 to 9,999    2,000    2,000   5 to 6           2 to 3           4 to 5           1 to 2           +1,311 (lane 3)     0
10,000 to 11,999  2,000    2,000   5                3                4 to 5           1 to 2           -872 (lane 1)       0
12,000 to 13,999  2,000    2,000   5 to 6           2 to 3           4 to 5           1 to 2           +1,042 (lane 2)     0
14,000 to 15,999  3        3       5 to 6 (1 to 5)  2 to 3 (1 to 2)  4 (0 to 3)       1 to 2 (0 to 1)  +1,043 (lane 2)     1 (+1)
16,000 to 17,999  1,092    1,090   6 (1 to 5)       3 to 4 (1 to 3)  4 to 5 (1 to 3)  1 to 2 (1)       -596 (lane 1)       1
18,000 to 19,999  2,000    2,000   5 to 6           3 to 4           4 to 5           1 to 2           +1,173 (lane 0)     1
20,000 to 21,999  2,000    2,000   5 to 6           3 to 4           4 to 5           2                -1,349 (lane 3)     1
22,000 to 23,999  2,000    2,000   5 to 6           3                4                2                -1,403 (lane 3)     1
24,000 to 25,999  2,000    2,000   6                3 to 4           4 to 5           1 to 2           -1,173 (lane 3)     1
26,000 to 27,999  2,000    2,000   5 to 6           3 to 4           4 to 5           1 to 2           +913 (lane 0)       1
28,000 to 29,999  2,000    2,000   5 to 6           3 to 4           4 to 5           1 to 2           +1,179 (lane 0)     1
30,000 to 31,999  2,000    2,000   5 to 6           3 to 4           4                1 to 2           -1,265 (lane 3)     1
32,000 to 33,999  2,000    2,000   6                3 to 4           4 to 5           2                -1,403 (lane 3)     1
34,000 to 35,999  2,000    2,000   6                3 to 4           4 to 5           1 to 2           -1,285 (lane 3)     1
36,000 to 37,999  2,000    2,000   5 to 6           3                4 to 5           1 to 2           +1,153 (lane 0)     1
38,000 to 39,999  2,000    2,000   5 to 6           3 to 4           4                1 to 2           +1,179 (lane 0)     1
================  =======  ======  ===============  ===============  ===============  ===============  ==================  ==========

The levels follow the skew. The latest lane (3) holds one or two words and the
earliest (0) four more. Lane 2 came back half a word later than it left, and
its level stayed at 4 to 5. No PNG is given, because neither Python on the
machine has matplotlib.

The summary lines of the run, as the bench prints them::

  LANESIM template of 2 entries armed at cycle 2911
  LANESIM log segment 61: f_start 1820, slope20 0, 6386 samples, start_valid 1, fired 0, matched entry 0 1
  LANESIM log segment 62: f_start 3276, slope20 0, 6410 samples, start_valid 1, fired 0, matched entry 0 0
  LANESIM log segment 63: f_start 2340, slope20 0, 6462 samples, start_valid 1, fired 0, matched entry 0 0
  LANESIM log segment 64: f_start 1820, slope20 0, 6320 samples, start_valid 1, fired 0, matched entry 0 1
  LANESIM log segment 65: f_start 3276, slope20 0, 6407 samples, start_valid 1, fired 0, matched entry 0 0
  LANESIM log segment 66: f_start 2340, slope20 0, 6459 samples, start_valid 1, fired 0, matched entry 0 0
  LANESIM ring readback done at cycle 38550
  LANESIM cycles 40000, blocks checked 34968, alignments 2 at cycles 2123 and 16908, blocks per stream 11878 and 23090
  LANESIM latency 5 to 9 cycles (limit 10)
  LANESIM stimulus: static skew 4.00 words, wander amplitude 720 ps
  LANESIM lane 0: occupancy 5 to 6 while aligned, at most 5 in the search, excursion -1437 to 1179 ps since alignment
  LANESIM lane 1: occupancy 2 to 4 while aligned, at most 3 in the search, excursion -873 to 681 ps since alignment
  LANESIM lane 2: occupancy 4 to 5 while aligned, at most 4 in the search, excursion -899 to 1320 ps since alignment
  LANESIM lane 3: occupancy 1 to 2 while aligned, at most 1 in the search, excursion -1403 to 1430 ps since alignment
  LANESIM dropout of lane 2 at cycle 14000, loss at cycle 14003, lock back at cycle 14819, usable at cycle 16873 (1026.8 words after lock), search cycles 56
  LANESIM loss_count 1, LANE_LOSS_COUNT 1, trig_valid rises 0, TRIG_COUNT 0, OVERFLOW_COUNT 0, OCCUPANCY 1435
  LANESIM segments closed 67, 6 read back, 2 matched entry 0, 0 fired
  LANESIM PASS 34968 blocks, 2 alignments, 1 loss, no trigger
  Verilator: $finish at 36us; walltime 1.527 s; speed 23.316 us/s

Bad inputs
----------

``make lanesim-fails`` runs the same bench three times with a bad input. It
passes only if each run exits non-zero with a ``LANESIM FAIL`` line that
comes from the design's behaviour and not from the stimulus check alone.

.. list-table::
   :header-rows: 1

   * - input
     - what the design did
     - first lines that are not about the stimulus
   * - lane 3 six words behind lane 0
     - the markers never fall within the nine-cycle search window, so the stream never aligns
     - ``LANESIM FAIL 0 alignments``, ``only 0 blocks checked``
   * - wander of 1,500 ps amplitude (up to 3 ns since alignment)
     - lanes 3 and 0 were lost, which gave two extra realignments, and no wrong sample was released
     - ``LANESIM FAIL lane 3 lost its qualification``, ``loss_count 3 after 3 changes``
   * - template A then B
     - a trigger once per A-B pair
     - ``LANESIM FAIL trig_valid high, trig_word 000c6541 (cycle 3240)``

A skew of five words is not among them. In this simulation the design still
aligns at five words, so only the stimulus check fails.

What this run does not show
---------------------------

The synchronizers are ideal in an RTL simulation, with no Gray path delay and
no setup window, so the real margins here are wider than those in the
specification. A wander of 1,100 ps amplitude (2.2 ns since alignment) ran
without a loss. This run shows the function across the tolerance but not the
margin, which the unit bench covers with its Gray path model.

``occupancy`` is the synchronized difference and is one cycle old, so it
cannot see a buffer overrun inside a cycle. A real overrun would fail a
lap-bit check and be counted as a loss, and the loss count shows none apart
from the dropout.

The log flag names only entry 0, so the match of entry 1 is not seen directly.
The A-then-B run shows that it matches. Only the six newest log words are read
back. Only lane 2, a middle lane, drops out. The wander is sinusoidal and
there is no frequency offset, so the rate window is only exercised at the
nominal rate.
