Reference model
===============

The reference model (``model/rupert_model.py``) computes what the datapath
must produce for a stream of aligned blocks, bit for bit. It starts where
``lane_align`` hands over a block and follows the Datapath chapter of the
specification block by block: hysteresis crossings and slot assignment,
interpolation, intervals and the reciprocal, the segment sums and the five
accumulate steps, the solver with its acceptance rules, the residual and hop
flag, the closed segment record, the live-prefix compare, learning, the
trigger word, and the trend and log contents with the freeze. It is plain
Python 3.11 with integer arithmetic only, and every sum is checked against
its width in the specification, so an overflow there stops the model.

The lane receivers, the ring and the memory access engine are not modelled.
A case starts at block 0, which carries ``first``, and the block time is
taken as T(b) = b. The testbench removes the unknown time base offset before
it compares trigger words.

Pipeline offsets
----------------

The model is written per block, but three offsets of the pipeline are
visible in the results, and the model keeps them exactly:

* The residual of block *b* uses the line register as it stood after
  ``A(b-4)``. The model keeps the last four line register states.
* A snapshot taken at ``A(B)`` of a block with frame position 63 is
  installed at the end of ``A(B+60)``, if it was accepted, no hop, discard
  or ``first`` happens at that ``A``, and the segment it belongs to is still
  the open one afterwards.
* Everything that ``A(b)`` decides (has a line, the closed segment record)
  uses the line register before any install at the same ``A``.

The trigger port, the holdoff and the trend and log writes run in an output
stage that the model keeps six blocks behind ``A``. Its cycle *t* (the fire
time) sees the fire of hop block *t* and the crossings of block *t* + 6,
which is where the trend writer stands when the fire comes out. A ring write
during the stream is given with a block number *w* (``Model.write_at``): it
acts before ``A(w)`` on the datapath registers and in fire time *w* on
``CTRL.freeze`` and the holdoff registers. A write in the cycle of a fire
acts after it, so an issued fire takes the holdoff that the registers held
before the write, and wins over a release in that cycle.

Running the model and the cases
-------------------------------

The cases for the top-level testbench are generated, together with their
expected results, by::

    python3 model/gen_cases.py              # all cases into tests/cases/
    python3 model/gen_cases.py hops tones   # selected cases only

The generator is deterministic (fixed seeds, integer phase accumulators) and
takes about half a minute, most of it spent placing the hops of the
``hops`` case. It asserts the intended outcome of every case against the
model (for example exactly one trigger at the right segment), so a change to
the model that breaks a case stops the generator. The file formats and the
case list are given in ``tests/cases/README.rst``.

The model can check committed cases against their expected files::

    python3 model/rupert_model.py tests/cases/*/

and the self-checks run with::

    python3 model/test_model.py

They cover hand-worked examples (a 1 GHz tone gives f = 7,281, the solver on
a known line, one interpolation, a chirp slope, a fraction of 256 and a
``d`` of 0 with overlapping thresholds), the pipeline offsets (a
line first used by the residuals of block B+64, a solve in flight across a
hop that is dropped, a first solve with too few crossings), the discard of
a lineless tail, the compare on the overlap cases of the design review
against the hardware form of the trigger, the holdoff and the freeze in the
output stage (a fire at *H* - 1, *H* and *H* + 1 after an issued one, held-off
fires that start nothing, writes during a holdoff and the mixed value of the
two halves, the saturating count, and a release one cycle before, in and
after the cycle of an issued and of a held-off fire), the limit of
``TEMPLATE_LEN`` (1,025, 2,047, 2,048, 2,051, 4,099, 0x8000 and 0xFFFF all
give 1,024), and
every committed case, with the holdoff case's scenarios.

Signal synthesis
----------------

Samples are 10-bit values of a sine with an amplitude of 400 codes at
18 GS/s. The generator keeps a 48-bit phase accumulator, so tones, linear
chirps and hops stay phase-continuous. A profile is a list of pieces (tone,
chirp with a slope in ``slope20`` units, sweep between two frequencies,
silence), with optional uniform noise of a few codes from a seeded
generator. Where a case needs exact ``slope20`` values (``overlap`` and
``learn``), the generator adjusts each chirp until the model measures the
intended value, because the result of the fit depends on the hop position
and on the frame phase.

Readings of the specification
-----------------------------

Where the Datapath and Registers chapters leave a choice, the model reads
them as below. The RTL must follow the same reading, or the cases must be
regenerated.

.. list-table::
   :header-rows: 1

   * - topic
     - reading in the model
   * - freeze on a trigger
     - A trigger on hop block b freezes after the crossings of block b + 6,
       which are already in the trend writer when ``trig_valid`` rises. The
       segment that fired is written to the log with bit 2 set. Triggers
       still fire and count while frozen.
   * - holdoff
     - The fire distance *d* is the difference of hop blocks, since blocks
       reach ``A`` one per core cycle. A fire with 1 <= *d* <= *H* after the
       last issued one is held off: it counts in ``HOLDOFF_COUNT`` only, and
       its log word has bit 2 clear. ``STATUS`` bit 10 is set in the fire
       times for which that test holds.
   * - ``CTRL`` writes
     - Both bits act only on a change of state. Writing ``learn = 1`` while
       learning does not restart learning, and writing ``freeze = 0`` when
       nothing is frozen leaves ``TREND_NEXT`` and ``LOG_NEXT`` alone.
   * - learning stop
     - The write of ``CTRL = 0`` takes effect before ``A`` of the block in
       ``learn_stop.hex``. The case keeps the stream quiet around it, so the
       ring latency does not matter.
   * - first and last crossing block
     - A segment that opens at a hop in the last slot has no crossings yet.
       Its first crossing block is that of the first crossing actually
       added, not the block that opened it.
   * - snapshot condition
     - "Open and unexpired" is judged after ``A(B)``, so a segment opened in
       block B is snapshotted (and then rejected, because it spans less
       than 32 blocks).
   * - expired segment with a line
     - It accumulates nothing and takes no snapshot, but keeps its line, so
       a hop still closes it. Its residual uses the full ``t_rel``, which
       grows past 2^19 (the ``tones`` case reaches 588,439, so 21 bits
       signed). The model computes ``pred`` exactly and never saturates.
   * - discard of a lineless segment
     - It happens in ``A`` of the first block with T - O >= 2048. It clears
       the compare vector and invalidates the line register as step 1 does.
       The crossings of that block still become the previous crossing for
       the next interval, but open nothing.
   * - log bit 0
     - It is ``match(s, e_0)`` for a compared segment and 0 for a segment
       that is not compared (template length 0, learning, or
       ``start_valid = 0``).
   * - dropped crossings
     - Dropped crossings never become the previous crossing. Only the first
       crossing after a block that dropped loses its valid interval.
       Crossings in the slots of that block keep theirs.
   * - trend entry of a crossing without a valid interval
     - It is written with f = 0.
   * - thresholds that overlap
     - With ``THR_LOW >= THR_HIGH`` the model takes the fraction, interval
       and reciprocal formulas as written, so a fraction can be 256 or more
       or negative, and an interval can wrap. Where a formula gives no value
       (``d = 0``, or an interval of 0) the crossing's ``undefined`` field
       names the result (``fraction``, ``interval``, ``frequency``), 0 takes
       its place and the crossing gets no valid interval. The crossing after
       one with an undefined fraction gets an undefined interval and
       frequency too. Crossings without a valid interval stay out of the
       fit, so the segments of such a stream are the model's own choice.
       ``rupert_model.py`` prints the count as ``undefined N``. The
       specification leaves all of these results undefined (Datapath,
       section "Overlapping thresholds"), so the RTL can't be held to them.
