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

The bench additions that raised the score from 20 to 26 are described in
``tb/README.rst``: a nine-entry self-overlapping template that makes three
sweeps overlap, ``trig_word`` held to the time base that ``timebase_sync``
defines, ring requests one ring cycle before and at the first cycle after a
ring reset ends, packets for other nodes queued behind the node's own
responses, and the occupancy of lanes held out of the search.

Survivors on ``019df95``, with the test each needs:

- ``fit_accum.sv:767``, bit 4 of ``first_age``: the span rule (32 blocks
  between the first and last crossing) is only reached by segments whose
  first crossing comes 16 to 31 blocks after their origin. A case with a
  quiet stretch of that length after a hop, and a span just under 32 blocks
  at a tick, would catch it.
- ``fit_solve.sv:305``, ``product_carry[4]`` stuck at 1, and
  ``fit_residual.sv:218`` and ``:51``, bits of the residual's reduced sums
  and of its low-saturation test: the bench's tones and chirps leave these
  carries at one value. Solves and residuals with negative products of
  large magnitude (steep down-chirps far from the origin) are the next cases.
- ``clock_gate.sv:9`` on the ring's data slot gate, clock inverted: the gate
  loads ``ring_wdata`` half a ring cycle early from a register that is
  stable for the whole cycle. No port shows it.
- Control draw: ``fit_solve.sv:584`` (a step decode of the solver) and
  ``lane_rx.sv:242`` (``read_valid_q`` of lane 2, which only shows as the
  occupancy of an unaligned lane).
