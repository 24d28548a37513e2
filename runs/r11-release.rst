r11: make signoff from a clean checkout, the release run
========================================================

``r11`` is ``make signoff NUM_CORES=10 FLOW_CPUS=0-9 SIGNOFF_ARGS=--record``
in a fresh clone with an empty ``build/``, on the frozen RTL and the flow of
``r09``. Its stages up to the routed database ran once, at commit
``2899714``. The ECO stage then failed six times, each time on a fault of
the stage itself; each fix was committed and the same command was run again
in the same checkout. The stage stamps hold the inputs' contents, so each
rerun started at the ECO stage and kept the flow's databases. The last run
was at commit ``b05e2d5``.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - time
   * - synthesis and scan swap
     - 17:45
     - 1.5 min (Yosys 1 min 22 s)
   * - floorplan, placement
     - 17:53
     - 8 min
   * - clock tree, chains restitched
     - 17:58
     - 4 min
   * - global route
     - 18:06
     - 7 min
   * - detailed route (10 threads)
     - 18:52
     - 46 min
   * - fill cells, final report, stream
     - 19:00
     - 8 min
   * - ECO stage, both passes, report and stream (last run)
     - 20:34
     - 8 min (first pass 2.3, apply 1.5, report and stream 3.8)
   * - sign-off command, ``-j 12``
     - 20:48
     - 13.6 min
   * - project checks (tree, Gray buses, SLVT, utilization, scan flush,
       four-state, lane simulation)
     - 20:52
     - 3.7 min

The flow is deterministic at a fixed thread count: after the tree,
``flow/cts_post.tcl`` printed the figures of ``r09`` (``Tree core_clk_pin8562:
9973 sinks, arrival 276.6 to 326.4 ps, skew 49.8 ps``), global route left no
overflow (20.02% of resources), and ``scripts/path_routes.tcl`` on the
global-route database read +16.9 ps at SS, as in ``r09``. Detailed route
went from 26,131 violations after its first pass to 0. Sign-off's routing
and DRC checks passed on the flow's own final database
(``signoff --only routing,drc -D flow=build/flow``, 5 of 5 routing items),
and so did LVS (``--only lvs``, 7 of 7).

The ECO stage
-------------

The flow's final database misses ``func`` setup at SS by 10.5 ps on 13
endpoints, as ``r09`` did (``runs/e01-eco-r09.rst`` reads the paths). Six runs
of the stage failed, one after the other, each on a fault of its own:

.. list-table::
   :header-rows: 1

   * - run
     - what happened
     - fix (commit)
   * - 1
     - The repair made the two threshold swaps of ``e01``; with no wire
       changed, the stage skipped routing, and ``scripts/check_wired.tcl``
       stopped it: ``WIRED FAIL: 7 of 90774 signal nets have no wiring``.
       The incremental global route had dropped the wires of the seven nets
       of the two swapped cells during the setup repair, before it was ended
       (the stage's own count: 0 unwired nets after ``repair_design``, 7 after
       the setup repair).
     - route every net left without wiring (``37de268``)
   * - 2
     - Detailed routing of those seven nets read 1,041,702 violations at 30%
       of its first pass, at 35 GB; it was stopped.
     - repair with the global route closed (``11d7f17``)
   * - 3, 4, 5
     - With the global route closed, the resizer's own estimates needed one:
       run 3 crashed in ``grt::GlobalRouter::getPinGridPositions`` under
       ``UnbufferMove``; run 4, with buffering, buffer removal, cloning and pin
       swaps skipped, crashed in ``grt::GlobalRouter::addDirtyNet`` under
       ``VTSwapSpeedMove``; run 5, with placement estimates read before the
       extraction, stopped on ``EST-0104 inconsistent parasitics state``.
     - ``323791c``, ``0c71043``; both replaced by the two passes of ``3a9cc59``
   * - 6
     - Two passes: ``flow/eco.tcl`` chooses the repair with the incremental
       global route open; when it only swaps cells in place it writes them
       out, and ``flow/eco_apply.tcl`` applies them with ``swapMaster`` to
       the routed database as the flow left it. ``WIRED PASS``; +7.5 ps. Its
       sign-off failed routing (Min_Area M2 20,964 and Corner_Spacing M3 6,363
       markers among others), DRC and LVS (19 wires of the database missing
       from the GDS): ``note: no wire has a patch: extract_parasitics drops
       them``. The apply pass had written its database after the extraction.
     - write the database before the extraction (``b05e2d5``)
   * - 7
     - the release result, below
     -

The stage's lines in the last run::

    ECO before: slow setup WNS -10.5 TNS -116.3
    ECO before: fast hold WNS 6.2 TNS 0.0
    ECO after repair_design: 0 signal nets without wiring
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    ECO after setup repair: 7 signal nets without wiring
    ECO: 0 cells added, 2 resized, 0 moved, 0 connected again, 0 removed (fillers not counted)
    ECO: 2 cells swapped in place, applied to the routed database by flow/eco_apply.tcl
    ECO apply: place5725 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
    ECO apply: u_template_compare.read_data_q\[167\] SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
    ECO apply: 2 cells swapped in place, no net routed
    WIRED PASS: all 90774 signal nets with two or more pins have wiring
    ECO after swaps, extracted: slow setup WNS 7.5 TNS 0.0
    ECO after swaps, extracted: slow hold WNS 24.7 TNS 0.0
    ECO after swaps, extracted: fast setup WNS 150.1 TNS 0.0
    ECO after swaps, extracted: fast hold WNS 6.2 TNS 0.0

.. list-table::
   :header-rows: 1

   * - figure
     - flow's final database
     - after the ECO stage
   * - setup WNS, TNS at SS, ``func`` (the stage's extraction)
     - -10.5 ps, -116.3 ps on 13 endpoints
     - +7.5 ps, 0
   * - hold WNS at SS and FF, ``func``
     - +24.7 ps, +6.2 ps
     - +24.7 ps, +6.2 ps (unchanged)
   * - cells changed
     -
     - 2 swapped from LVT to SLVT, in place
   * - nets routed again, incremental route DRC
     -
     - none; no route was run
   * - hold in ``shift`` at SS and FF (sign-off)
     -
     - +20.1 ps at SS, +6.2 ps at FF

Open in the stage: a repair that adds, moves or resizes a cell to another
footprint takes the routed pass of ``flow/eco.tcl``. That pass has never
finished (run 2 above), and it writes a database extracted before routing,
so without the patches that sign-off needs. It is not fit for sign-off.

Sign-off
--------

The sign-off command on the ECO stage's database, from the release
checkout (``signoff run signoff/rupert_trg.toml -D flow=build/flow_eco -j 12
--record``)::

    PASS  slack        48 of 48 items passed, 139 s
    PASS  lvs          7 of 7 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  power        8 of 8 items passed, 483 s
    PASS  routing      5 of 5 items passed, 552 s
    PASS  ir           2 of 2 items passed, 616 s
    PASS  gatesim      24 of 24 items passed, 650 s
    PASS  drc          3 of 3 items passed, 717 s
    PASS  mutants      2 of 2 items passed, 808 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rupert_trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    make signoff: the sign-off command and every project check passed

.. list-table::
   :header-rows: 1

   * - figure (sign-off of ``r11``)
     - value
   * - setup, ``func``, SS / TT / FF
     - +7.5 ps (``u_fit_accum.seg_number[7]`` to ``snap_last_age[0]``) /
       +102.1 ps / +150.1 ps
   * - hold, ``func``, SS / TT / FF
     - +20.1 ps / +12.3 ps / +6.2 ps
   * - setup and hold, ``shift``, SS
     - +20.5 ps, +20.1 ps
   * - slew, capacitance
     - 0 pins over; worst slew 295.2 ps against 320 ps
   * - power at SS, workload activity (estimate)
     - 63.6 mW, of which 49.2 mW in the SRAMs
   * - static drop at SS (estimate)
     - VDD 1.773% (11.2 mV), VSS 1.703% (10.7 mV), both at
       ``u_template_ram3``
   * - DRC, routing
     - 0 violations in the judged rules (the deck ran on 79 of the die's 391
       windows), 0 router violations, 0 opens, 0 shorts
   * - LVS
     - database and GDS match; no device extraction (the kit has no LVS deck)
   * - equivalence
     - 50 of 50 outputs and 12,768 of 12,768 register next states equal to the
       synthesised netlist, with ``scan_en`` = 0
   * - cells, area, wire
     - 90,079 placed cells, 12,347.6 um2 of standard cells, 57.3%,
       517,262 um of wire, 903,231 vias

Project checks in the same run: ``CLOCK_TREE PASS: worst skew 63.9 ps
(limit 80.0), worst insertion 323.1 ps (limit 350.0)``; ``GRAY_BUS PASS`` at
SS (delay 156.8 ps, spread 49.7 ps) and FF (80.5 ps, 25.9 ps); ``VT_SHARE
PASS: SLVT 9.7% of 90079 cells``; ``UTILIZATION PASS: utilization 57.3%``;
``SCAN FLUSH PASS chains 8 lengths 1592..1594``; ``FOURSTATE PASS``;
``LANESIM PASS 34968 blocks, 2 alignments, 1 loss, no trigger``.

Because the ECO stage was fixed between runs of the same checkout, the
flow's stages ran at ``2899714`` and the ECO stage and sign-off at
``b05e2d5``; no stage input of the flow changed between the two. Run ``r13``
repeats the whole ``make signoff`` from an empty ``build/`` at one commit.

Release steps
-------------

From the same checkout and database, in this order (cores 0 to 14 shared
with run ``r13``, which had started beside them):

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make handoff HANDOFF_CPU=0-7 HANDOFF_JOBS=8``
     - 2 min 4 s
     - 18 steps pass: GDS, LEF, Liberty at SS, TT and FF in ``func`` and at
       SS in ``shift``, netlists, SPEF per corner, SDC per mode, each read
       back
   * - ``make results RESULTS_RUN=r11``
     - 8 min 32 s
     - ``RESULTS PASS: doc/results.rst from build/flow_eco/results/6_final.odb
       (r11) at b05e2d5``; the lane simulation on the final netlist built in
       342 s, ran 40,000 cycles in 30 s and matched the RTL run in all
       39,952 cycles
   * - ``make pin-order``
     - 1 s
     - ``PIN_ORDER PASS: 422 signal pins and 2 power layers``
   * - ``make picture``
     - 11 s
     - ``doc/layout.png``, the same picture as ``r09``'s
   * - ``signoff run signoff/rupert_trg.toml -D flow=build/flow_eco -j 5
       --release``
     - 32 min 32 s
     - ``SIGNOFF PASS rupert_trg: 30 passed; not applicable: frozen,
       antenna, rebuilt, levels``; ``PASS record 18 of 18 items passed``

r13: the same make signoff at one commit
----------------------------------------

Because ``r11``'s flow stages and its ECO stage ran at different commits,
``make signoff NUM_CORES=10 FLOW_CPUS=0-9`` (without ``--record``, so that the
record check compares with ``r11``'s figures) ran again in a fresh clone with
an empty ``build/`` at commit ``4824ed1``, beside the release steps above and
a CI run. It took 108 min 38 s in all, from 20:53 to 22:42: synthesis to
placement 12 min, tree 4, global route 9, detailed route 50 (26,131
violations after the first pass, as in ``r11``, then 0), fill, report and
stream 5, ECO stage 9 (the same two swaps, ``ECO after swaps, extracted:
slow setup WNS 7.5 TNS 0.0``), sign-off 15, project checks 6::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rupert_trg: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    make signoff: the sign-off command and every project check passed
