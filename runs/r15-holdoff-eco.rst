r14 to r16: release 1.1, the trigger holdoff
============================================

Release 1.1 adds the trigger holdoff (Trigger holdoff, in the datapath part
of the specification). It was to be made as a functional ECO on release
1.0's routed database. The patch and its placement worked; its routing did
not finish, so release 1.1 was built by a full run of its own sources
instead. All three runs are in one clean clone, whose stage stamps carried
each stage from one run to the next while its inputs' contents stayed the
same.

r14: release 1.0 rebuilt
------------------------

``make eco NUM_CORES=10 FLOW_CPUS=0-9`` in a fresh clone at ``d87e39e``
(``rtl/`` of release 1.0), from an empty ``build/``. It took 101 minutes and
repeated ``r11`` exactly: the flow's database missed setup by -10.5 ps (TNS
-116.3 ps), the ECO stage made the same two threshold swaps and ended at
+7.5 ps at SS with hold +24.7 ps at SS and +6.2 ps at FF. This is the start
database of the ECO.

r15: the holdoff ECO
--------------------

``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` in the same clone at
``3b03865``, when ``make signoff`` meant the ECO (``make signoff-eco`` now).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - release patch applied to a copy, synthesis and scan swap of 1.1
     - 2.3 min
     - 85,299 cells, 12,800 scan flops (release 1.0: 84,533 and 12,741)
   * - patch (``eco/patch_netlist.py``)
     - 17 s
     - 148 of 13,688 endpoints changed; 401 cells added (59 scan flops,
       342 gates), 20 pins connected again, no cell removed; self-check PASS
       on every endpoint with another seed and 16,384 patterns
   * - patch applied (``eco/apply_patch.tcl``)
     - 1.2 min
     - new cells legalized with every start cell locked, none moved; 574
       fill cells removed under them, 396 fill cells put in the gaps left
       beside them; each new flop hung on the leaf of the nearest flop of
       the ungated ``core_clk`` tree and spliced after it in its chain;
       594 nets to route
   * - routing (``eco/route_nets.tcl``)
     - 33 min, stopped
     - see below

The patch stays small because the generator reuses what the old netlist
already computes. The compare's fire keeps its register, and its four
functional loads move to a three-cell "fire and not holding" net, which
fixes 73 endpoints at once. Each bit of the register read data becomes the
old function with the new terms added, so the read mux is not rebuilt
(95 cells in place of 305). The plain method, every changed cone copied from
the new netlist, gave 726 cells added and 359 removed on the same inputs.

The routing stage held the 90,581 other nets with wiring as special nets,
the 71,553 of them near a routed net with their 1,420,811 shapes as special
wires, and routed the 594 nets on 12 threads at up to 36.6 GB::

    [INFO GRT-0014] Routed nets: 594
    [INFO DRT-0199]   Number of violations = 3770.     (first pass, 10.4 min)
    [INFO DRT-0199]   Number of violations = 1351.     (second pass, 10.5 min)
    [ERROR DRT-1231] Pin u_lane_align.g_lane_rx\[3\].u_lane_rx.g_entry\[4\].entry_q\[56\]/D does not have access point

After the second pass, 288 shorts and 361 spacing markers were left on M2,
and 152 M1 spacing markers had not changed from the first pass. The
detailed router computes access points only for the pins of regular nets
(4,397 pins here), and in its third pass it turned to a pin of a held net,
which has none. The documented way on, routing those nets too, would make
them changed nets, and each such stop costs another 25 minutes before the
third pass is reached.

What stopped each attempt at the routed ECO:

.. list-table::
   :header-rows: 1

   * - attempt
     - record
     - stop
   * - nets held as special wiring, global route without pin access
     - ``e02``, attempt 1
     - ``DRT-0218`` guides not connected to the design
   * - pin access with the nets held
     - ``e02``, attempt 2
     - crash in ``odb::dbITerm::setAccessPoint`` (``updateDbAccessPoints``)
   * - pin access first, nets near the routed ones held as special wires,
       the others hidden
     - ``e02`` attempt 3 (60 nets) and ``r15`` (594 nets)
     - ``DRT-1231`` in the third pass, on a pin of a held net

Attempt 4 of ``e02`` (every net regular, the held nets' guides cleared) was
stopped in its second pass for time, so whether the router keeps the held
nets' wiring that way is not known.

r16: release 1.1 by a full run
------------------------------

``make signoff NUM_CORES=14 FLOW_CPUS=0-13 SIGNOFF_ARGS=--record`` in the
same clone: the release patch applied to a copy of the checkout, and that
copy's ``signoff-full``, the flow, its ECO stage, the sign-off command and
every project check on 1.1's own sources.

The first run, at ``0fa6920``, took the flow to GDS in 85 minutes: global
route without overflow at +12.9 ps, detailed route from 26,249 violations
after the first pass to 0, and a final database at +10.5 ps setup at SS and
+7.2 ps hold at FF. The ECO stage then found three slew misses (352.1 ps
against 320 ps at ``_107725_/B``), on two SRAM read-data nets about 100 um
long, and ``repair_design`` added a buffer on each. That sends
``flow/eco.tcl`` into its routed pass, which is the one ``r11`` found unfit,
and it did the same again: the detailed router read 800,000 guides, one set
for every net, and began to route the whole design over its old wires. This
is the cause of ``r11``'s 1,041,702 violations. The router routes every net
that has guides, and the flow's global route leaves guides on every net in
the database. The run was stopped.

From ``3c994db`` the routing stage clears the guides of every net that keeps
its wiring, and the global router routes only nets without wiring. Release
1.1's ECO stage makes a repair that adds cells by the holdoff ECO's own
stages on the untouched routed database: ``eco/repair.tcl`` chooses it and
writes it as a patch, ``eco/apply_patch.tcl`` places it, and
``eco/route_nets.tcl`` routes its nets. The rerun of the same command kept
every flow stage by their stamps and started at the ECO stage.

The rerun stopped in the same way as ``r15``. The patch of the repair (two
buffers, two pins connected again, three fill cells removed under the
buffers) was placed and its four nets routed, with the 91,311 other nets
keeping their wiring and their guides cleared::

    [INFO GRT-0014] Routed nets: 4
    [INFO DRT-0199]   Number of violations = 504.     (first pass)
    [INFO DRT-0199]   Number of violations = 504.     (second pass)
    [ERROR DRT-1231] Pin g_recip\[1\].u_freq_recip.multiples_1\[59\]/SE does not have access point

The router computed access points for 4,335 pins only and found 504
violations in wiring that the flow's own route had left with none, which
its second pass did not change. So in both forms, the other nets held as
special wiring and the other nets regular with their guides cleared, the
router stops on a pin of a net that was not to be routed. Its documented
way on, routing that net too, was not tried.

The sign-off command was then run on the flow's own final database of 1.1,
without the ECO stage, to have its figures (``signoff run
signoff/rupert_trg.toml -D flow=build/flow`` in the release 1.1 tree).

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst _107725_/B 0.3521 ns (at most 0.32), _107736_/B 0.3392 ns (at most 0.32)
    PASS  slack        48 of 48 items passed
    PASS  frozen       4 of 4 items passed
    PASS  lvs, equiv, rtl, gatesim (24 of 24), drc, routing, power, ir, mutants, faults
    FAIL  record       17 of 18 items passed
            fail excepted_endpoints: 2526, recorded as 2442 (within 0.02)
    SIGNOFF FAIL rupert_trg (not signed off): 28 passed; failed: electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``r11``)
     - release 1.1, flow's database (``r16``)
   * - setup at SS, hold (sign-off)
     - +7.5 ps, +6.2 ps
     - +10.5 ps, +6.3 ps
   * - slew
     - 0 pins over
     - 3 pins over, worst 352.1 ps against 320 ps
   * - power at SS (estimate)
     - 63.6 mW
     - 63.8 mW
   * - cells at synthesis, standard cells placed
     - 84,533, 90,079
     - 85,299, 90,597
   * - SLVT share, utilization
     - 9.7%, 57.3%
     - 10.2%, 57.4%
   * - ``core_clk`` skew, insertion
     - 63.9 ps, 323.1 ps
     - 50.2 ps, 317.0 ps
   * - scan chains
     - 1,592 to 1,594 flops
     - 1,599 to 1,601 flops, flushed
   * - ports, pin shapes, pin order, outline
     -
     - equal to release 1.0's (``frozen``)

The slew misses are the two buffers that the ECO stage could not route. The
record's miss is the 1.1 design itself: 2,526 endpoints under exceptions
against 2,442 in release 1.0's record, which a 1.1 record
(``SIGNOFF_ARGS=--record``) would replace. The project checks ``make
check-clock-tree``, ``check-vt``, ``check-utilization`` and ``scan-flush``
passed on the same database; the Gray bus check, the four-state and lane
simulations and the release steps were not run on it.
