r09: chains stitched by clock arrival, core clock pin over the centre
=====================================================================

``r09`` was built as the release candidate (the release run is ``r11``). It runs the whole flow on the frozen RTL with
the flow of commit ``7b66f2a`` (8 threads from the tree on; 7 before), with
these changes against ``r08``:

- the outline is fixed at the freeze figures (core 217.728 x 156.600 um,
  die 222.048 x 160.920 um) instead of being derived in every run;
- the ``core_clk`` pin sits in the north SRAM channel nearest the core's
  centre (x = 117.95 um) instead of at the east end of the west pin group
  (x = 76.1 um);
- after the tree, the scan chains are taken apart and stitched again by the
  leaves' clock arrival, latest first (``flow/scan_restitch.tcl``);
- ``repair_design`` works to 80% of the slew and capacitance limits
  (``SLEW_MARGIN``, ``CAP_MARGIN``), because the routed loads of ``r07``'s
  SRAM read nets came out above their global-route estimate;
- the shift constraints give each port group a budget by its source, and
  both modes read the crossings from ``constraints/crossings.sdc``.

Stage times: synthesis to detailed placement 42 minutes, the tree 14, global
route 25 (7 threads), detailed route 134 minutes (8 threads, beside other runs),
fill, report and stream 35.

Tree and chains
---------------

After the tree, ``flow/cts_post.tcl`` reported at SS on the M5 estimate::

    Tree core_clk_pin8562: 9973 sinks, arrival 276.6 to 326.4 ps, skew 49.8 ps
    Tree rx_clk0: 672 sinks, arrival 188.4 to 198.7 ps, skew 10.3 ps
    Tree ring_clk: 127 sinks, arrival 203.5 to 213.1 ps, skew 9.7 ps
    Scan restitch: 12741 SI pins, 20 lockup latches and 106 idle buffers taken off
    Scan: 12741 flops in 8 chains, 20 lockup latches
    [INFO RSZ-0032] Inserted 4789 hold buffers.

The pin move did not lower the tree builder's estimate (``r08``: 279.5 to
321.5 ps). The latest sinks are lane read-side registers on the west edge
(``lap_early_n``, ``last_entry_q``), seven buffer levels from the root at the
core's centre, and the gated branches of ``u_core_regs``, which the builder
pads with delay buffers (``delaybuf_*``) to the register tree's latency
without counting the gated tree below each gate, so they came out up to
28 ps later than the free registers.

The restitch did what it was for: 4,789 hold buffers after the tree and 453
at global route, against 10,314 and 581 in ``r08``.

Global and detailed route
-------------------------

Global route needed one extra pass and left no overflow (20.0% of resources
used). Its timing, read with the committed constraints (scan_en held, as
sign-off reads them) at SS on placement parasitics, was WNS +16.9 ps, TNS 0
and hold +16.0 ps. Detailed route went from 17,260 violations after the first
pass to 0 at the seventh::

    Total wire length = 517262 um.
    Total number of vias = 903231.

The flow's own final report reads -245.9 ps of setup. Those paths all start
at lockup latches: the restitch made new latches after the constraints had
been read, so the flow's later stages timed them between clocks without the
func constraints' bound on them. Sign-off reads the committed constraints and
does not see them; ``flow/cts_post.tcl`` of ``r10`` reads the constraints
again after the restitch.

Project checks on the routed database (OpenRCX, SS)
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - ``r07``
     - ``r09``
   * - ``core_clk`` insertion (limit 350 ps)
     - 389.1 ps (miss)
     - 323.1 ps
   * - ``core_clk`` skew (limit 80 ps)
     - 49.1 ps
     - 63.9 ps
   * - other domains, insertion and skew
     - 186 to 199 ps, 14.7 to 29.9 ps
     - 192.0 to 196.2 ps, 9.9 to 19.1 ps
   * - hold buffers after the tree and at global route
     - 9,906 and 287
     - 4,789 and 453
   * - standard cells
     - 96,184
     - 90,079
   * - utilization (limit 56 +- 2%)
     - 58.7% (miss)
     - 57.3%
   * - SLVT share (limit 28%)
     - 9.3%
     - 9.7%
   * - scan flush
     - 8 chains, 1,592 to 1,594 flops
     - 8 chains, 1,592 to 1,594 flops

Of the 66.0 ps taken off ``core_clk``'s insertion, 52 ps is the port net
(62.7 ps in ``r07``, 10.5 ps behind the pin buffer) and the rest the shorter
trunk. The latest sink is still on the west edge
(``g_lane_rx[2].lap_late_n``).

The stages up to global route ran with ``constraints/crossings.sdc`` of
commit ``7b66f2a``. It changed afterwards (``e3d9f87``): the ring handshake
bounds now start at the launching registers rather than the whole clock.
The func timing of ``r09``'s global-route database is the same under both
files (WNS, TNS and hold alike), but the stage stamps record the earlier
file, so ``make`` rebuilds ``r09`` from synthesis on a clean checkout. Detailed
route started before the change; fill, report and stream ran after it with
``make -o route final``, whose own inputs had not changed.
