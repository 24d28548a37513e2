r03: first placement at the real clock
======================================

The full design (K = 2, commit ``9b821e4``) went through floorplan, global
placement, repair and detailed placement on 8 threads. The floorplan sized
the core to 212.1 x 152.3 um from 9,694 um² of cells and 7,022 um² of SRAM.

Result
------

::

    detailedplace__timing__setup__ws      -634.62
    detailedplace__timing__setup__tns     -286120
    detailedplace__timing__hold__ws       -10.03
    drv__setup_violation_count            1329
    detailedplace__design__instance__utilization  0.582

Every datapath unit failed, not only the fit. Core-clock endpoints with
negative slack, by unit (OpenSTA on ``3_place.odb``, placement parasitics):

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ps)
   * - ``u_fit_solve``
     - 299
     - -634.6
   * - ``g_residual[0]``, ``[1]``
     - 127, 122
     - -470.6, -420.2
   * - ``u_crossing_detect``
     - 23
     - -414.8
   * - ``u_template_compare``
     - 149
     - -392.1
   * - ``u_fit_accum``
     - 213
     - -374.5
   * - ``g_recip[0]``, ``[1]``
     - 103, 67
     - -334.7, -302.5
   * - ``g_interp[0]``, ``[1]``
     - 22, 21
     - -296.1, -315.7
   * - ``u_crossing_time``
     - 35
     - -275.0
   * - ``u_lane_align``
     - 137
     - -251.2

Diagnosis
---------

The units had met 888.9 ps with 120 to 190 ps to spare when synthesized alone
with a prefix-adder map and a delay-driven ABC script. In the flat netlist
the worst paths are ripple chains: the reciprocal's trial subtraction runs
through 19 ``MAJx2`` cells (45 ps each), and the detector's threshold compare
feeds a chain of 15 ``AND3x1``. The same report on the synthesized netlist
with ideal wires already showed -468 ps, so placement and wires are not the
cause. The flow's speed script maps for the period it is given and keeps
these chains, because its own delay model, without wires, setup and OCV,
thinks they fit.

Fix
---

Two synthesis runs, each on 3 threads, compared on the synthesized netlist
with ideal wires (``r04``):

.. list-table::
   :header-rows: 1

   * - ABC setting
     - cells
     - worst slack (ps)
     - SLVT share
   * - speed script, 888.9 ps (as r01)
     - 72,398
     - -467.6
     - 13.2%
   * - speed script, 450 ps
     - 72,626
     - +4.3
     - 16.7%
   * - area script (``ABC_AREA = 1``), 888.9 ps
     - 79,369
     - +105.4
     - 16.8%

The area script restructures the chains and leaves the most margin, for 10%
more cells and 1.5% more area, so the flow now uses it. The utilization miss
(58.2% against 56 ± 2%) comes from the repair buffers and upsizing that the
failing paths drew, so it is judged again on the next placement.
