r08: designed clock tree, judged at global route
=================================================

Run ``r07`` built the trees with the stock tree settings. On its tree
database the project's clock check read 453 ps of insertion on ``core_clk``
at SS, 95 ps of it on the port net before the first buffer, with nine buffer
levels from the port to a leaf. The gated branches of the compare arrived up
to 94 ps before the free registers at SS, and the flow's hold repair added
9,906 buffers on scan paths and 3.7% of area. An earlier attempt of the
same run had hung ``u_log_ram0`` on a leaf behind the compare's
``first_clk`` gate, which would clock that SRAM only while the gate is open;
it was stopped, and ``r07`` was built with the SRAMs on free register
leaves.

``r08`` starts from the same placement (commit ``c2d799e``, 4 threads) with
three changes in ``flow/cts.mk`` and ``flow/cts_post.tcl``:

- a BUFx16f next to the ``core_clk`` pin drives the tree roots, so the SDC's
  BUFx2 port driver sees a short wire;
- leaves of up to 24 sinks within 60 um and a BUFx16f root, in place of the
  builder's own choice of 10 sinks, which gives seven levels instead of nine;
- every clock gate's registers are compared with the free registers of the
  same clock at SS, and gates that are early by more than about 25 ps get
  delay buffers (none was needed with these leaves); SRAM clock pins join only
  leaves that drive registers and nothing else.

Tree figures at SS, from ``flow/cts_post.tcl`` on the tree (M5 wire
estimate for clock nets), and from ``make check-clock-tree`` on the global
route database (placement wire estimate, registers at their active edge)::

    tree   core_clk   9,973 sinks  279.5 to 321.5 ps, skew 42.0 ps
    tree   rx_clk0-3  672-673      182.0 to 205.2 ps, skew 10 to 23 ps
    tree   ring_clk   127          205.2 to 216.2 ps, skew 11.0 ps
    check  core_clk   9,973 sinks  301.1 to 388.7 ps, skew 87.5 ps, port net 11.1 ps
    check  rx_clk0-3               181.6 to 202.9 ps, skew 12.9 to 18.9 ps
    check  ring_clk                201.6 to 217.0 ps, skew 15.4 ps

The two readings of ``core_clk`` differ by the clock wire model and by the
falling-edge lap flops (``lap_early_n``), which the check times at their
falling edge. Both figures are estimates before extraction; the targets (80 ps
and 350 ps) are still missed on ``core_clk`` by the check's reading.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r07``
     - ``r08``
   * - ``core_clk`` insertion at SS (check, tree database)
     - 453.3 ps
     - 388.7 ps (global route database)
   * - ``core_clk`` skew at SS (check)
     - 82.0 ps
     - 87.5 ps
   * - hold buffers after the tree
     - 9,906
     - 10,314
   * - setup WNS at global route
     - +3.7 ps
     - -1.7 ps (one endpoint)
   * - hold buffers at global route
     - 287
     - 581
   * - overflow
     - 0
     - 0
   * - ``scan_mode`` slew at its loads
     - 390 ps (limit 320)
     - met (net buffered)
   * - design area, utilization
     - 19,260 um² before hold repair
     - 19,943 um², 58%

The hold buffers did not fall with the skew. Nearly all of them sit on scan
paths (QN to SI of the next flop in the chain), and the chains were stitched
by location before the tree existed, so neighbours on a chain often hang on
different leaves. With the flow's 15 ps hold margin and the 10 ps hold
uncertainty, any pair more than about 24 ps apart needs a buffer. Stitching
again after the tree, by leaf, is the fix that this points to.

The scan flush passes on the global route netlist (``make scan-flush``): eight
chains of 1,592 to 1,594 flops, lengths and inversions as traced.

Open: ``r08`` was stopped before detailed routing, because two detailed
routes of this size (about 30 GB each) do not fit the machine together and
``r07`` was already routing. ``core_clk`` needs about 40 ps less insertion
and 8 ps less skew by the check's reading.

Its detailed route was started after ``r09`` had been set up and stopped
23 minutes in (first iteration at 70%, 10,003 violations still open, as is
usual there), to give its cores to ``r10``; ``r08`` was never routed, and its
tree was not measured on a routed database. ``r09`` carries the same tree
settings with the ``core_clk`` pin moved and the chains stitched again, and
is the routed measurement of this tree design.
