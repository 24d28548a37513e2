r06: placement after the fit, compare, memory-read and lane-read fixes
======================================================================

The full flow through detailed placement on commit ``019df95`` (K = 2,
``ABC_AREA = 1``, 8 threads, 24 minutes from synthesis to detailed
placement). Against ``r05`` this run has the solver on a Booth
multiply-accumulate and SRT divider, the accumulate loop as a 4:2
compressor, the sweep compare one stage deeper, SRAM read data registered
per row and the lane read through an 8-way AND-OR.

::

    synthesis       84,543 cells, SLVT 14.0%
    core            217.7 x 156.6 um
    placed          88,825 instances, 83,531 cells without taps and SRAMs, SLVT 10.4%
    utilization     55.2%, aspect 1.390, 8 scan chains of 1,592 to 1,594 flops

Functional timing at SS in the ``func`` constraints, read after the chains
are stitched (OpenSTA, placement parasitics, ideal clocks, 5% derates)::

    max_delay/setup group core_clk
    u_mem_access.south_data_q[29]/D   834.84  878.33  -43.49 (VIOLATED)
    u_mem_access.south_data_q[31]/D   834.88  875.30  -40.42 (VIOLATED)
    u_mem_access.south_data_q[33]/D   834.78  844.94  -10.16 (VIOLATED)
    tns max -109.50
    wns max -43.49

.. list-table::
   :header-rows: 1

   * - unit
     - r05 endpoints / worst (ps)
     - r06 endpoints / worst (ps)
   * - ``u_fit_solve``
     - 200 / -270.9
     - 0 / met
   * - ``u_template_compare``
     - 39 / -194.9
     - 0 / met
   * - ``u_core_regs``, ``u_mem_access``
     - 30 / -168.9
     - 5 / -43.5
   * - ``u_fit_accum``
     - 164 / -154.5
     - 0 / met
   * - ``g_residual``, ``g_recip``, ``u_lane_align``, ``u_crossing_time``
     - 315 / -100.6
     - 0 / met

The worst path left is the south SRAM row's read data into its row register
in ``u_mem_access``: the macro's clock-to-output from its typical-only view,
derated by 10%, plus the wire out of the channel. That is -43.5 ps, inside
5% of the period (44.4 ps). The lane entry bound of 300 ps holds with
11.8 ps to spare on the worst entry. Hold at SS before the clock tree is
-1.6 ps.

The flow's own report gives -344.45 ps, on a scan lockup latch (clocked by
``rx_clk3``) into ``u_ring_node.in_data_q[15]/SI``, timed between
asynchronous clocks at a common edge 970 us out. The flow reads the SDC
before the chains are stitched, so the func constraint that bounds the
lockup crossings matches nothing at that point; signoff and the table above
read it afterwards. The flow's repair therefore spends effort on shift
paths; reading the SDC again after stitching is the next flow change.

Not measured: the clock tree, routing and every sign-off figure that needs
them (skew, insertion, IR drop, Gray bus spread, routed timing at both
corners).
