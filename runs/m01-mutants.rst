m01: mutants
============

``signoff run signoff/rupert_trg.toml --only mutants`` on three states of
the design. The draw follows the text of each expression, so rewriting a
unit draws new mutants there.

.. list-table::
   :header-rows: 1

   * - commit
     - general draw
     - control draw
     - bench
   * - ``2c6e831``
     - 20 of 30
     - 17 of 20
     - 10 runs
   * - ``7180329``
     - 26 of 30
     - 18 of 20
     - 11 runs, with the ``sequence`` case, an absolute time-base check and
       exact reset-release probes
   * - ``019df95``
     - 25 of 30
     - 18 of 20
     - the same 11 runs; the solver, accumulator and residual were rewritten
   * - ``90f73a6`` (RTL of ``019df95``), bench in the working tree
     - 28 of 30
     - 19 of 20
     - 12 runs: the ``limits`` case and run, and an occupancy average in
       ``lanes``

The bench additions that raised the score from 20 to 26 are described in
``tb/README.rst``: a nine-entry self-overlapping template that makes three
sweeps overlap, ``trig_word`` held to the time base that ``timebase_sync``
defines, ring requests one ring cycle before and at the first cycle after a
ring reset ends, packets for other nodes queued behind the node's own
responses, and the occupancy of lanes held out of the search.

Survivors on ``019df95``, with the test each needed, and how the bench now
answers them:

- ``fit_accum.sv:767``, bit 4 of ``first_age`` stuck at 0. The span rule is
  reached only by a segment whose first crossing comes 16 blocks or more after
  its origin. In ``limits`` a blip closes the lead-in, the next tone starts
  277 blocks later (its first crossing has no valid interval), and the tick 21
  blocks into the tone must refuse the solve. The mutant sees a span 16 blocks longer,
  installs a line 64 blocks early and closes the segment at the change to
  1.5 GHz instead of 64 blocks later. Caught by ``limits`` (log segments 1
  and 2).
- ``fit_solve.sv:305``, ``product_carry[4]`` stuck at 1. The bit is 0 in most
  solves, so the mutant adds 16 to ``det`` and to ``num``, which moves ``b``
  by less than one unit. Three sparse segments in ``limits`` are solved from
  about ten crossings (``det`` near 7e8) to a slope that lies within 16 of a
  ``slope20`` step in the numerator, so the exact division must land just
  below the step. The mutant logs ``slope20`` one higher. Caught by
  ``limits`` (log segments 10 to 12).
- ``fit_residual.sv:218``, bit 25 of ``reduced2[0]`` of slot 1 stuck at 1.
  This moves the residual two codes down when the bit would be 0 (about half
  of all checks), so it shows only on a crossing within two codes of the
  window edge. The tones and chirps of the other cases cross the edge by tens
  of codes. In ``limits`` a chirp runs past the fit window, so its line stays
  fixed, and a noiseless 2 GHz tone follows whose crossings all have one
  frequency. The residual then moves a tenth of a code per block and spends
  20 blocks (about 16 slot-1 crossings) in the two codes below the edge.
  Caught by ``limits`` (log segments 5 and 6).
- ``lane_rx.sv:242``, ``read_valid_q`` of lane 2 inverted (control draw).
  Outside the search the lane then drops a word before the synchronized
  pointer shows it, and its ``OCCUPANCY`` nibble reads 0 where the other
  lanes read 1. Every word stays in the count for at least the cycle before
  its drop, and words arrive every other cycle, so ``lanes`` now requires
  each lane to average half a word or more over the 42 reads taken while
  lane 3 is 1% fast. The mutant averages 0.00 on lane 2 and the design
  1.00 on every lane. Caught by ``lanes``.

The remaining survivors cannot be reached from the ports in a short run, and
stay listed:

- ``clock_gate.sv:9``, ring data slot gate on the inverted ring clock. The
  gate then loads ``ring_wdata`` at the falling edge in the middle of the
  cycle in which the data word is in the input register, instead of at the
  rising edge that ends it. That register is stable for the whole cycle, so
  both load the same word, and the request rises at least one ring cycle
  later, so the core never samples ``ring_wdata`` in the half cycle where
  the two differ. No legal input shows it at a port.
- ``fit_residual.sv:51``, ``below`` of slot 0 with the borrow held low. This
  is the fit time saturating below -2^32 (1/16 sample), which needs a
  crossing more than 2^24 blocks before its line's origin. That takes a
  ``timebase_sync`` while a segment with a line is open more than 2^24
  core cycles (15 ms) after the previous one, which is about 220 s of
  simulation at the bench's 75,000 cycles per second.
- ``fit_solve.sv:584``, the enable of the multiples of S0 held at 1 (control
  draw). The multiples then follow ``sum_count`` in every cycle instead of
  loading at step 10. ``sum_count`` changes only at a snapshot, which also
  restarts or stops the program, and the multiples are read only in the
  intercept steps 45 to 56, which always follow step 10 of the same program.
  The mutant is equivalent. The proof did not finish within its minute.

Figures: ``signoff run`` with ``--only mutants -j 2`` on a scratch copy of the
configuration whose ``design.json`` adds ``+test=limits`` to the bench runs,
931 s. The bench, with 12 runs, passes in 84 s (``--only design,bench``), and
the runs take 30.8 s together. The ``limits`` run takes 1.5 s of that.
