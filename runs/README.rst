Runs
====

One line per flow run that decided something. Slacks are the ``func``
constraints' worst at the stage reached (SS, 0.63 V, 100 C, estimated parasitics before
routing). A record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - std cell area (um²)
   * - ``r01`` (`r01-first-netlists.rst`)
     - ``9b821e4``
     - synthesis, K = 2
     -
     -
     -
     -
     -
     - 72,398
     - 9,694
   * - ``r02`` (`r01-first-netlists.rst`)
     - ``2c6e831``
     - synthesis, K = 3
     -
     -
     -
     -
     -
     - 82,966
     - 11,050
   * - ``r03`` (`r03-first-placement.rst`)
     - ``9b821e4``
     - detailed placement, K = 2
     - -634.6
     - -286.1
     - -10.0
     -
     - 0
     - 88,634
     - 11,772
   * - ``r04`` (`r03-first-placement.rst`)
     - ``d110046``
     - synthesis, area script, K = 2
     - +105.4 (ideal wires)
     -
     -
     -
     -
     - 79,369
     - 9,955
   * - ``r05`` (`r05-placement-area-script.rst`)
     - ``d110046``
     - detailed placement, K = 2
     - -270.9 (the flow reports -343.4, on a scan lockup path)
     - -56.2 (flow)
     - -1.2
     -
     - 0
     - 93,063
     - 11,807
   * - ``r06`` (`r06-placement-pipelined.rst`)
     - ``019df95``
     - detailed placement, K = 2
     - -43.5
     - -0.11
     - -1.6
     -
     - 0
     - 88,825
     - 11,792
   * - ``r07`` (`r07-first-route.rst`)
     - ``90f73a6``
     - GDS, first full sign-off
     - -15.3 (sign-off, 2 endpoints)
     - -0.03
     - met in ``func``; ``shift`` D-pin checks (constraint fault)
     - 0
     - 0
     - 96,184
     - 12,830
   * - ``r08`` (`r08-clock-tree.rst`)
     - ``c2d799e``
     - global route, designed tree
     - -1.7 (flow)
     - -0.002
     - met (flow)
     - 0
     -
     -
     - 19,943 with SRAMs
   * - ``r09`` (`r09-restitch-pin.rst`)
     - ``7b66f2a``
     - GDS; sign-off partial
     - -10.5 (sign-off, 13 endpoints)
     - -0.12
     - met in both modes (sign-off)
     - 0
     - 0
     - 90,079
     - 12,348 (global route)
   * - ``r10`` (`r10-compare-region.rst`)
     - ``f081c63``
     - global route, stopped on overflow
     - -31.9 into the compare (after the tree)
     -
     -
     - 5,152 GCells
     -
     -
     -
   * - ``e01`` (`e01-eco-r09.rst`)
     - ``cc71be4``
     - ECO stage on ``r09``'s GDS; 7 nets left open, so not a valid layout
     - +7.8 (the stage's extraction, with 7 nets unwired)
     - 0
     - +6.2 at FF (the stage's extraction)
     -
     - no wire changed
     - 90,079 (2 swapped to SLVT)
     -
   * - ``r11`` (`r11-release.rst`)
     - ``2899714`` (flow), ``b05e2d5`` (ECO stage, sign-off)
     - clean ``make signoff``: GDS, ECO, SIGNOFF PASS
     - +7.5 (sign-off; -10.5 before the ECO stage)
     - 0
     - +6.2 at FF, +20.1 at SS (sign-off, both modes)
     - 0
     - 0 (router and sign-off DRC)
     - 90,079 (2 swapped to SLVT)
     - 12,348 (routed)
   * - ``r12`` (`r12-early-compare.rst`)
     - ``ef1b5f4`` (branch ``early-compare``)
     - global route, not merged
     - +0.4 (global route; ``r11`` there: +16.9)
     -
     -
     - 0
     -
     -
     -
   * - ``r13`` (`r11-release.rst`)
     - ``4824ed1``
     - clean ``make signoff`` at one commit: GDS, ECO, SIGNOFF PASS, record matches ``r11``
     - +7.5 (ECO stage's extraction)
     - 0
     - met in both modes (sign-off)
     - 0
     - 0
     - 90,079 (2 swapped to SLVT)
     - 12,348 (routed)
   * - ``r14`` (`r15-holdoff-eco.rst`)
     - ``d87e39e``
     - clean clone, release 1.0 rebuilt (``make eco``), 101 minutes at 10 threads
     - +7.5 (ECO stage's extraction; -10.5 before it)
     - 0
     - +6.2 at FF, +24.7 at SS (ECO stage's extraction)
     - 0
     - 0 (router)
     - 90,079 (2 swapped to SLVT)
     -
   * - ``e02`` (`e02-eco-routing.rst`)
     - ``3b03865``
     - routing of 60 cut nets on ``r14``'s database, four forms of the ECO route
     -
     -
     -
     -
     - 680 after the first pass (attempt 4)
     -
     -
   * - ``r15`` (`r15-holdoff-eco.rst`)
     - ``3b03865``
     - holdoff ECO on ``r14``'s database: patch of 401 cells placed, routing of 594 nets stopped (``DRT-1231``, third pass)
     -
     -
     -
     - 0
     - 3,770 after the first pass, 1,351 after the second
     - 90,480 (401 added)
     -
   * - ``r16`` (`r15-holdoff-eco.rst`)
     - ``0fa6920`` (flow), ``3c994db`` (ECO stage)
     - release 1.1 by a full run: GDS; ECO stage stopped (``DRT-1231``); sign-off of the flow's database FAIL on 3 slew pins and the record
     - +10.5 (sign-off, flow's database)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 90,597
     - 12,397
   * - ``e03`` (`e03-eco-route-cause.rst`)
     - ``4dc3ee2``
     - routing of ``r16``'s ECO input (4 nets) without fill, one pass and a report: the 504 markers are the clock tree's non-default rule on held nets
     -
     -
     -
     -
     - 504 after the first pass, as with fill
     - 90,597
     -
   * - ``r17`` (`r17-holdoff-eco-routed.rst`)
     - ``4e56bfc`` and after (working checkout)
     - holdoff ECO on ``r14``'s database: patch placed, 1,081 nets routed clean in seven passes, repair round of 35 nets clean; sign-off FAIL on ``equiv`` only among the checks finished (``frozen`` passed)
     - +2.3 after repair (ECO stage's extraction; -286.0 before)
     - 0 (-11.60 before repair)
     - +6.2 at FF, +24.4 at SS (ECO stage's extraction)
     - 0
     - 4,464 after the first pass, 0 after the seventh
     - 90,480 (401 added)
     -
   * - ``r18``
     - ``9b2b81d``
     - ``make signoff`` of release 1.0 on ``r14``'s database: SIGNOFF PASS, 30 passed, every project check passed
     - +7.5 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 90,079 (2 swapped to SLVT)
     - 12,348 (routed)
   * - ``e04`` (`e04-eco-equiv-cause.rst`)
     - ``ef7d437``
     - ``equiv`` of ``r17`` against the 1.1 synthesis, netlist pairs with ``--only equiv``: the 1.1 synthesis's generated names coincide with release 1.0's for other registers; with them prefixed 12 registers still differ
     -
     -
     -
     -
     -
     -
     -
   * - ``r19`` (`r19-release-1.1-signoff.rst`)
     - ``ed12d70``
     - ``make signoff`` of release 1.1 on ``r17``'s ECO database (every stage unchanged): SIGNOFF FAIL, 29 passed, failed ``equiv`` on 12 registers; every project check passed; record renewed
     - +2.3 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 90,483 (404 added)
     - 12,400 (routed)
   * - ``r20``
     - ``86104ac``
     - ``make signoff`` of release 1.0 from the tree's copy (``make signoff-1.0``) on ``r14``'s database: SIGNOFF PASS, 29 passed (``lock`` not applicable in the copy), every project check passed
     - +7.5 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 90,079
     - 12,348 (routed)
   * - ``e05`` (`e05-equiv-si-hold.rst`)
     - working tree on ``3ad7a4a``
     - ``equiv`` of ``r17`` with the scan flops' ``SI`` pins held at 0 beside ``scan_en``: every ``SE`` pin follows ``scan_en`` through 281 buffers (``make check-scan-enable``); ``--only equiv`` PASS, 12,832 of 12,832 registers, no point undecided; ring data assertion in the ring unit bench, seen to fail on its bench fault
     -
     -
     -
     -
     -
     -
     -
   * - ``r21`` (`r21-release-1.1-si-hold.rst`)
     - ``74cd919``
     - ``make signoff-1.1`` on ``r17``'s ECO database (every stage unchanged) with the ``SI`` hold: SIGNOFF PASS, 31 passed; every project check passed; record equal to ``r19``'s
     - +2.3 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 90,483 (404 added)
     - 12,400 (routed)
   * - ``r22`` (`r22-release-1.1.rst`)
     - ``3ad7a4a`` (stages), ``adb26fb`` (sign-off)
     - release run of 1.1: fresh clone, empty ``build/``, 10 threads; release 1.0 rebuilt equal to ``r14``, ECO database equal to ``r17``; SIGNOFF PASS, 30 passed, every project check passed; hand-off, results, pin order, picture; ``--release`` SIGNOFF PASS, 31 passed, nothing open
     - +2.3 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 90,483 (404 added)
     - 12,400 (routed)
   * - ``r23`` (`r23-release-1.2.rst`)
     - ``1b1c6b8`` (stages), ``b4d68e0`` (sign-off)
     - release run of 1.2 (the two ``core_regs`` repairs on release 1.1): fresh clone, empty ``build/``, 10 threads; release 1.0 rebuilt, one ECO of the whole difference on its database (442 cells, one repair round); SIGNOFF PASS, 30 passed, every project check passed; hand-off, results, pin order, picture; ``--release`` SIGNOFF PASS, 31 passed, nothing open
     - +8.8 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 90,521 (445 added, 3 removed)
     - 12,405 (routed)
