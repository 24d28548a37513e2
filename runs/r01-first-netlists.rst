r01 and r02: first netlists at K = 2 and K = 3
==============================================

Both runs are the flow's synthesis (``make synth``) of the full RTL with
scan flops swapped in, at 888.9 ps, on the speed ABC script that the flow
used at the time. Only ``CROSSING_SLOTS`` differs between them.

.. list-table::
   :header-rows: 1

   * - run
     - K
     - cells
     - cell area (um²)
     - core for 56%
   * - ``r01``
     - 2
     - 72,398
     - 9,694
     - 212.1 x 152.3 um
   * - ``r02``
     - 3
     - 82,966
     - 11,050
     - not placed

The plan expected about 41,000 logic cells at K = 2 plus 7,000 hold buffers.
Synthesis gives 72,398 before any hold repair. The biggest contributors, from
the units' own synthesis on the same library, are the fit (about 29,000 cells
with two residual slots), the reciprocal units (about 4,000 a slot, because
the restoring division needs eight candidate multiples a step to fit five
stages) and the template compare (about 9,000, of which 6,300 are the sixteen
entry comparators of three lockstep sweeps and the trigger path).

Each extra slot adds a reciprocal, a residual, an interpolator and wider
fit terms, about 10,600 cells, so K = 3 moves further from 50,000. K stays 2,
the planned value. Neither count was trimmed to approach the estimate; the
units are at full size.
