r10: template compare held beside its SRAMs, judged at global route
===================================================================

``u_template_compare`` reads the four template SRAMs of the north row every
cycle, yet ``r07`` and ``r09`` placed it in the north-west corner, 70 to
160 um west of them (``doc/layout.png``). ``r10`` started from ``r09``'s
floorplan (same synthesis and outline) with ``COMPARE_REGION=1``
(``flow/place.mk``, ``flow/compare_region.tcl``, commit ``f081c63``, 7
threads): an INCLUSIVE region just south of the template SRAMs, found by
query from the SRAM masters, holds the compare's 2,187 registers and the
15,242 gates whose register neighbours, through gates, all belong to the
compare, at 40% density::

    Compare region 96.9 x 56.0 um below the template SRAMs: 2187 registers and 15242 gates, 2170 um2
    [INFO GPL-0019] Utilization:                    71.723 %

A first attempt kept the region through detailed placement, which could not
legalize 16 repair buffers and gates around it::

    [ERROR DPL-0036] Detailed placement failed.

The region was then released ahead of the resizer, so that it steers global
placement only. The same run also tried two trims of the clock tree in
``flow/cts_post.tcl`` (the register root buffer that drives only the
H-tree's first buffer taken out, and the builder's delay buffers ahead of
late clock gates taken out); they are part of its figures below.

Global placement put the compare where it was asked (placement picture in the
run's build folder), and pushed the fit into the north-west. Global routing
then spent 16 extra passes on overflow without clearing it: at the 15th pass
5,152 GCells still overflowed (5,680 at the 5th), 4,002 of them between
x = 115 and 135 um, a band over the full core height at the region's west
edge and the mouth of the north row, where the nets between the compare and
the fit, and template read data bound for the south half, now cross::

    violation type: Horizontal congestion
        comment: capacity:24 usage:25 overflow:1
        bbox = (124.2600, 90.6300) - (124.8300, 91.2000) on Layer -

The run was stopped there. Figures after the tree (placement parasitics, SS,
the project's own probe on ``4_cts.odb`` of both runs):

.. list-table::
   :header-rows: 1

   * - figure
     - ``r09``
     - ``r10``
   * - worst setup slack into ``u_template_compare``
     - +19.8 ps
     - -31.9 ps
   * - compare endpoints under 0 / 20 / 50 ps
     - 0 / 1 / 5
     - 38 / 61 / 93
   * - SRAM read data into ``read_data_q``
     - +485.1 ps
     - +353.1 ps
   * - ``core_clk`` tree at SS (M5 estimate)
     - 276.6 to 326.4 ps, skew 49.8 ps
     - 263.1 to 394.9 ps, skew 131.8 ps
   * - global route overflow
     - 0 after one extra pass
     - 5,152 GCells after 15 extra passes (stopped)

The compare's critical paths start at its own sliding windows, which the fit
and crossing units feed from the west, not at the SRAMs: their read data
have 485 ps to spare wherever the compare sits. Held beside the SRAMs, the
compare's inputs grow long and its window paths fail, and the traffic across
the region's edge does not route. The region stays off (``COMPARE_REGION``
defaults to 0); ``r09``'s placement is kept. The clock trims were not judged
apart from the region and are not in the flow.
