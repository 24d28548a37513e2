r12: segment compares from registers (RTL), judged at global route
==================================================================

``r09`` missed ``func`` setup at SS by 10.5 ps on 13 endpoints whose paths run
from ``u_fit_accum.seg_number`` through the segment compares
(``line_segment == seg_number`` and each slot's ``hop_segment``) into the
restart select (``runs/e01-eco-r09.rst``, the routed path). This run is the
RTL attempt at that cause: the compares are computed one cycle early from the
next segment number and held in registers, so the restart select starts at a
register. The specification's one-cycle segment update and restart stay as
they are.

The change
----------

Branch ``early-compare`` (commit ``ef1b5f4``, on top of ``2899714``):

- ``fit_accum`` registers ``line_match_kept`` and ``line_match_opened`` (and
  the matching pair for each hop slot) a cycle ahead, from the segment number
  that the next cycle will hold, and selects between the kept and the opened
  compare with the registered ``seg_advanced``;
- ``fit_residual`` gives ``hop_segment_next`` and ``fit_solve`` gives
  ``line_install``, so that the early compares see a slot or line written in
  the same cycle;
- an assertion, outside synthesis, ties the early compare to the late one in
  every cycle; two deliberately broken variants of the early compare made it
  fire.

Function on that commit (all run): model 12 of 12, unit benches pass,
four-state reset simulation passes, ``signoff --only bench`` 20 of 20,
coverage 99.17% of lines and 96.84% of branches, mutants 28 of 30 and 19 of 20
(the same three survivors as ``runs/m01-mutants.rst``), ``--only design``
14 of 14.

The run
-------

``make grt NUM_CORES=4 FLOW_CPUS=10-13`` in its own checkout and build
folder, beside the release run ``r11``, which is ``r09``'s flow on the
frozen RTL at 10 threads. Both are read with ``scripts/path_routes.tcl`` on
the global-route database: the committed ``func`` constraints, SS, placement
parasitics, the same method that gave ``r09``'s +16.9 ps.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - ``r11`` (frozen RTL)
     - ``r12`` (early compares)
   * - cells after synthesis
     - 84,543
     - 84,683
   * - overflow, resources used
     - 0, 20.02%
     - 0, 20.18%
   * - worst ``core_clk`` setup
     - +16.9 ps
     - +0.4 ps
   * - worst path from ``u_fit_accum.seg_number``
     - +16.9 ps (into ``slot_duration17``)
     - +420.0 ps (into ``seg_number_next``)
   * - worst path from ``u_fit_accum.close_duration``
     - +34.8 ps (into ``u_template_compare.slot_window_q``)
     - +0.4 ps (into ``u_template_compare.slot_window_q[0][62]``)

The change removes the class it was made for: every path from
``seg_number`` now has more than 400 ps to spare. The new placement, though,
moves the worst path to the hand-over from the fit to the compare::

    Startpoint: u_fit_accum.close_duration[11]
    Endpoint: u_template_compare.slot_window_q[0][62]
         2   18.7  241.6  160.5  493.5 ^ u_fit_accum.close_duration[11]/QN (SDFHx1_ASAP7_75t_L)
                                  0.4   slack (MET)

The launching flop drives 18.7 fF with a 241.6 ps edge, and the path
crosses from the fit's band to the compare in the north-west. ``r09`` lost
27 ps on its worst paths between this estimate and the routed wires; with
that loss as margin, ``r12`` would miss by about 27 ps at routing, more than
``r09``'s 10.5 ps.

Judgement
---------

At global route the RTL change is worse than the frozen RTL, so the release
run ``r11`` is built without it and the branch is not merged. A later attempt
would keep the early compares and hold ``close_duration`` near the compare,
or drive it with a stronger flop, and be judged again at global route.
