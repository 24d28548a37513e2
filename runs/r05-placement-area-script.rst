r04 and r05: synthesis with the area script, and its placement
===============================================================

``r04`` is the synthesis experiment of ``r03-first-placement.rst``; ``r05``
is the full flow through detailed placement with ``ABC_AREA = 1`` on commit
``d110046`` (8 threads, 35 minutes from synthesis to detailed placement).

::

    synthesis       80,350 cells, 9,948 um² of cells, SLVT 14.8%
    core            213.6 x 152.3 um
    detailedplace__timing__setup__ws      -343.4
    detailedplace__timing__setup__tns     -56188
    detailedplace__timing__hold__ws       -1.2
    drv__setup_violation_count            750
    detailedplace__design__instance__utilization  0.579

.. list-table:: Core-clock endpoints with negative slack (OpenSTA, placement parasitics)
   :header-rows: 1

   * - unit
     - r03 endpoints / worst (ps)
     - r05 endpoints / worst (ps)
   * - ``u_fit_solve``
     - 299 / -634.6
     - 200 / -270.9
   * - ``u_template_compare``
     - 149 / -392.1
     - 39 / -194.9
   * - ``u_core_regs``
     - 9 / -64.5
     - 30 / -168.9
   * - ``u_fit_accum``
     - 213 / -374.5
     - 164 / -154.5
   * - ``g_residual[0]``, ``[1]``
     - 127, 122 / -470.6
     - 52, 59 / -100.6
   * - ``u_lane_align``
     - 137 / -251.2
     - 91 / -72.4
   * - ``g_recip[0]``, ``[1]``
     - 103, 67 / -334.7
     - 75, 37 / -65.6
   * - ``u_crossing_time``
     - 35 / -275.0
     - 1 / -32.5
   * - ``u_crossing_detect``, ``g_interp``
     - 23, 43 / -414.8
     - 0 / met

The worst paths left are structural, not chains that synthesis could fix:

- ``u_fit_solve``: the multiplier accumulator of the solver, a wide carry-propagate add each cycle.
- ``u_template_compare``: registered SRAM read data through about 24 cells of the sweep's three-field compare into the sweep carry.
- ``u_core_regs``: ``mem_select`` fans out through buffers into the ten-bank read-data mux, which spans both SRAM rows.
- ``u_fit_accum``: the age products of stage 16.
- ``u_lane_align``: the entry-to-read path is 317 ps against the 300 ps bound that the lap-bit window needs.

The layout picture (``doc/layout.png``) shows the template compare placed in
the north-west, next to the ring and the register file, while the template
SRAMs stand at the east end of the north row. The solver and accumulator
fill the middle and the residuals the east. The next placements must keep
the compare near its SRAMs.

Utilization came out at 57.9% (56 ± 2%), aspect 1.403, scan chains of 1,473
to 1,475 flops. Hold at SS is -1.2 ps before the clock tree.
