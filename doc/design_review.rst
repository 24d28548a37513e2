Design review
=============

The plan was reviewed twice by reviewers who had no part in it and saw only
the requirements and the plan. Each row is a fault that the review showed with
a concrete case, the change it led to, and the bench run or flow run that
covers it. Rows H1 to H3 are faults found later, in release 1.1.
Bench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At four words of skew the earliest lane wanders 0.6 word early, word
       k+8 overwrites entry k before it is read, and the synchronized
       occupancy, a word old, still reads 7 or 8.
     - serious
     - Each entry carries a lap bit that every half-word read checks. A block
       is released only after the next read of every lane has passed.
     - ``lanes``; ``tests/unit/lane``
   * - R2
     - With an extra word of wait before the lockstep read, the earliest
       lane's word 0 was read 169 ps before its overwrite.
     - serious
     - The read starts as soon as all four markers are seen, and the lanes
       section derives the margins and the wander tolerance.
     - ``lanes``; ``tests/unit/lane``
   * - R3
     - A miss restarting at entry 0 loses overlapping matches (C C C D
       against a train of C then D never fires).
     - serious
     - Replaced by the live-prefix vector (row S2), which finds every
       overlap.
     - ``overlap``, ``readout`` (C C C D after 32 chirps C), ``sequence``;
       ``tests/unit/compare``
   * - R4
     - A solve over one crossing divides by zero and the next crossing is
       flagged as a hop.
     - serious
     - A line needs 8 crossings over 32 blocks and a positive determinant.
       The hop crossing goes into neither segment.
     - ``hops``
   * - R5
     - A solve in flight across a hop installs the old segment's line in the
       new segment.
     - serious
     - Each snapshot carries its segment number and its result is dropped if
       that segment has closed.
     - ``hops``
   * - R6
     - A trend readout takes 41 us while a 1 GHz tone rewrites the memory
       every microsecond.
     - serious
     - Trend and log freeze on a trigger or a ring command until released.
       Registers give the next entry numbers.
     - ``readout`` (all 1,024 trend and 34 log words against the model)
   * - R7
     - A core reset during a ring read clears the acknowledge and the data
       while the ring's synchronizer still shows the acknowledge.
     - serious
     - Each side waits for the other's signal low after its reset, and the
       node answers with an error if the core was in reset during the
       transfer.
     - ``resets``; ``tests/unit/ring``
   * - R8
     - A lane locked 1% fast is dropped and readmitted at its next marker,
       every microsecond.
     - minor
     - Requalification counts 1,024 lane cycles from the loss and measures
       the word rate at 512 +- 2 per 1,024 core cycles.
     - ``lanes``
   * - R9
     - Before a template is loaded the compare reads power-up SRAM contents.
     - minor
     - ``TEMPLATE_LEN`` resets to 0 and keeps the compare off.
     - ``notemplate``; four-state reset simulation
   * - R10
     - The latency table left out the second half-word and lane drift.
     - minor
     - The table has both rows, 31 cycles in all against 43.
     - ``workload`` (``FIGURE trigger_latency_cycles``)
   * - R11
     - The cell estimate left out hold buffers, so the rule for K was
       unclear.
     - minor
     - K is chosen from the cell counts at K = 2 and K = 3.
     - runs ``r01``, ``r02`` and ``r03`` (``runs/``)
   * - S1
     - A segment that reaches the end of the fit window without a line stops
       accumulating and can never get one, so no hop, compare or trigger
       follows until a stream break.
     - serious
     - Such a segment is discarded, the compare state is cleared, and a new
       segment opens at the next crossing.
     - ``overlap`` and ``learn`` (a lineless tail, then a sequence that
       fires), ``notemplate``
   * - S2
     - Prefix links are wrong for a compare with tolerance: template slopes
       100, 109, 200 against 100, 118, 109, 200 fire falsely, and 100, 115,
       200 against 100, 107, 115, 200 is missed. A miss could also walk
       1,023 entries.
     - serious
     - Every live prefix is tracked in a 1,024-bit vector, updated by sweeps
       that read four entries a cycle. The last three entries are held in
       registers, so the trigger never waits for a sweep.
     - ``overlap`` (both tolerance cases), ``learn`` (100, 107, 115, 200),
       ``sequence``; ``tests/unit/compare``
   * - S3
     - A realignment that starts between two lanes' markers loses a lane,
       whose requalification takes exactly 32 frames, so the search fails
       the same way forever.
     - serious
     - The search runs only while all four lanes are usable, and drops held
       markers if the others do not follow within four words plus the
       synchronizer delay, without declaring a loss.
     - ``lanes``; ``tests/unit/lane``
   * - S4
     - A read that coincides with the write of its entry can capture the old
       lap bit with some new data bits and pass the check.
     - serious
     - The lap bit is also sampled half a core cycle before the first and
       after the second half-word read, and the constraints bound the delay
       spread from the entries to the read registers.
     - ``tests/unit/lane``; constraints
   * - S5
     - The first segment after a realignment starts mid-dwell, yet is
       compared and can match a template entry it never met.
     - serious
     - A segment whose start was not seen is neither compared nor learned.
     - ``overlap`` (its first segment matches entry 0 and is not compared),
       ``learn`` (the lead-in is not learned)
   * - H1
     - Release 1.1's ``reg_holdoff`` is loaded from the ring node's held
       data, whose paths into the core have only a maximum delay and no hold
       check (``constraints/crossings.sdc``, ring data to ``core_clk``). A
       change of those data while ``ring_request`` is high would reach the
       core unseen by timing, and no check stood for their stability (the
       exception count of run ``r19``).
     - serious
     - None needed in the design: the ring node loads the data one ring
       cycle before it raises the request and holds them until the request
       falls. The ring unit bench now asserts it: at every falling
       ``ring_clk`` edge while ``ring_request`` is high, ``ring_write``,
       ``ring_address`` and the write data into the core must equal the
       last sample. Its bench fault (``make -C tests/unit/ring fault``) flips
       a data bit halfway through the fifth request, and the bench fails.
     - ``tests/unit/ring`` (about 3,400 requests a seed, run ``e05``)
   * - H2
     - Release 1.1 loaded only bits 10:0 of a ``TEMPLATE_LEN`` write, and
       the compare limits the value to 1,024 only when bit 10 is set. A
       write of 2,051 read back 3 and the compare fired after three
       matching segments; 2,048 turned the compare off.
     - serious
     - ``core_regs`` loads 1,024 when any of bits 15:11 is set, so every
       value above 1,024 is taken as 1,024.
     - ``length_limit``; the model's self-check of the limit
   * - H3
     - In release 1.1 a register write answered 0x9 after a core reset
       could still be done. The node judges the error from its two-flop
       copy of the core's reset state, which lags the core by two ring
       cycles, while ``core_regs`` served a request two core cycles after
       it rose. A ``TOL_FREQ`` write so answered read back its new value,
       and a ``CTRL`` learn write started learning.
     - serious
     - After its reset the core serves nothing for 40 core cycles
       (35.6 ns), by which time the node's copy of the reset has cleared;
       then it serves a request that is high.
     - ``tests/unit/ring``: a minimum-length core reset whose release moves
       in 69 steps of 0.35 ns across the slot load of a ``TOL_FREQ`` and a
       ``CTRL`` learn write; every 0x9 must leave the register at its reset
       value
