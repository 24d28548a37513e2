r23: the release run of release 1.2
====================================

``r23`` built release 1.2 unaided from a fresh clone with an empty
``build/`` (a link to an empty folder) and the locked files beside it, at 10
threads, and signed it off. Release 1.2 is release 1.1 with the two
``core_regs`` repairs (``TEMPLATE_LEN`` above 2,047, the 40-cycle wait after
a core reset). It is an ECO on release 1.0's routed database by one patch
of the whole difference from release 1.0, with the ECO stages that built
release 1.1 in ``r22``.

How it ran
----------

The clone was made at ``1b1c6b8``. The 1.2 synthesis ran on cores 10 to 13
beside release 1.0's flow in its copy, and the ECO followed::

    make synth NUM_CORES=4 FLOW_CPUS=10-13
    make release-1.0-eco NUM_CORES=10 FLOW_CPUS=0-9
    make eco12 NUM_CORES=10 FLOW_CPUS=0-9

Once it had ended, the clone was brought to ``ed5c334`` (``git pull
--ff-only``; the commits between change documents and the release patch's
copy of ``doc/model.rst``, and no input of a flow or ECO stage), ``make
eco-frozen`` listed the three release 1.0 cells that the patch removes, the
list was committed (``b4d68e0``) and the sign-off ran there::

    make signoff-1.2 NUM_CORES=10 FLOW_CPUS=0-9 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record

Its copy of release 1.0 was made again from the regenerated patch (148
files matched ``eco/release-1.0.sha256``), and every flow and ECO stage
answered "inputs unchanged", so the database judged is the one that ``make
eco12`` built. No stage ran twice.

An earlier start of the same run, at the same commit, was cut off by a
restart of the machine during the patch's routing. Its release 1.0 files
below had the same SHA-256, and its patch the same figures.

.. list-table::
   :header-rows: 1

   * - part
     - time (UTC, 25 December)
     - minutes
   * - release 1.2 synthesis and scan swap (cores 10 to 13)
     - 14:13 to 14:30
     - 17
   * - release 1.0 in the copy: synthesis to placement
     - 14:13 to 14:31
     - 18
   * - clock tree, global route
     - 14:31 to 14:48
     - 17
   * - detailed route (26,131, 3,218, 2,180, 74, 7, 6, 6, 0 violations)
     - 14:48 to 15:52
     - 64
   * - fill, final report, the copy's ECO stage (two swaps in place)
     - 15:52 to 16:14
     - 22
   * - the patch, placed
     - 16:14 to 16:16
     - 2
   * - patch routed (1,207 nets)
     - 16:16 to 16:48
     - 32
   * - timing, repair chosen
     - 16:48 to 16:54
     - 6
   * - repair round placed, routed (21 nets), timed
     - 16:54 to 17:26
     - 32
   * - final report and GDS
     - 17:26 to 17:33
     - 7
   * - release 1.0 and ``make eco12`` in all
     - 14:13 to 17:33
     - 200
   * - sign-off (12 jobs) and project checks
     - 17:37 to 18:17
     - 40

No ``DRT-1231`` stop came in either routing stage, so each ran one round.

Release 1.0 rebuilt
-------------------

The copy's first detailed-route pass left 26,131 violations and the last
none, as in ``r11``, ``r13`` and ``r22``, and its ECO stage swapped the same
two cells to SLVT in place (setup at SS from -10.5 to +7.5 ps on its
extraction). SHA-256 of its databases, for comparison with later rebuilds:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
   * - ``flow/.../5_route.odb``
     - ``790b4807ec40bae9``
   * - ``flow/.../6_final.odb``
     - ``62f6846bd1e21c14``
   * - ``flow_eco/.../6_final.odb``
     - ``18617de29c0b6e20``
   * - ``flow_eco/.../6_final.v``
     - ``17571bca346310e1``

The ECO
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``r23`` (release 1.2)
     - ``r22`` (release 1.1)
   * - synthesis ``1_2_yosys.v``, patch ``patch.json``
     - SHA-256 ``d0c65bdc9be6940f``, ``298cd9e55787b1e9``
     -
   * - changed endpoints
     - 167 of 13,694 (73 through one substituted net, 16 as the old
       function with added terms, 78 rebuilt from the new netlist)
     -
   * - patch
     - 442 cells added (65 scan flops: 59 of the holdoff, 6 of the reset
       wait; 0 ties), 3 removed, 33 pins connected again, 65 flops spliced
       into chains; self-check PASS on 16,384 patterns
     - 401 cells added (59 scan flops), 0 removed, 20 pins connected again
   * - cells moved
     - 0 (every start cell locked)
     - same
   * - fill
     - 627 removed under new cells, 112,784 kept, 430 added in the gaps
     - 574 removed, 112,837 kept, 396 added
   * - nets routed
     - 663 of the patch, 544 held nets over new cells, 1,207 in all; 153
       other held nets given new wiring by the router; 89,853 unchanged
     - 1,081 in all; 153 other; 89,941 unchanged
   * - detailed route passes
     - 4,713, 413, 208, 12, 2, 2, 0
     - 4,464, 437, 258, 58, 15, 15, 0
   * - repair round
     - 3 buffers added on one net over its slew limit, 3 resized, 25
       swapped in place, 26 pins connected again, 7 fill cells out and 6
       in; 21 nets routed (292, 13, 13, 0), 91,195 unchanged
     - 3 buffers, 4 resized, 11 swapped in place; 35 nets routed

Slack of the ECO stage's own extraction (``eco/repair.tcl``; the flow's
constraints, with ``scan_en`` left free, so the shift paths are timed at
the functional clocks too):

.. list-table::
   :header-rows: 1

   * - ps
     - after the patch's routing
     - after the repair round
     - ``r22``, after its repair round
   * - setup at SS
     - -274.5 (TNS -10,433.4)
     - +8.8
     - +2.3
   * - hold at SS
     - +25.2
     - +25.2
     - +24.4
   * - setup at FF
     - +150.1
     - +150.1
     - +150.1
   * - hold at FF
     - +6.2
     - +6.2
     - +6.2

The final database has SHA-256 ``58b5a0a6f9cd1a78`` (``6_final.odb``) and
``815c8385635ed800`` (``6_final.v``).

Sign-off
--------

::

    SIGNOFF PASS rupert_trg: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff-1.2: the sign-off command and every project check passed

``record`` is not applicable because this run wrote the record
(``--record``). Of its 16 figures, five changed from release 1.1's
(``r19``, ``r22``): cell area 12,400.5 to 12,405.1 um², power 63.678 to
63.689 mW, setup slack +2.3 to +8.8 ps, synthesised cells 85,299 to
85,534, timed endpoints 52,979 to 53,003, and wire length 523,796 to
524,815 um.

.. list-table::
   :header-rows: 1

   * - item
     - ``r23`` (release 1.2)
     - ``r22`` (release 1.1)
   * - setup at SS, ``func`` and ``shift``
     - +8.8 ps, +14.3 ps
     - +2.3 ps, +10.1 ps
   * - hold at SS, ``func`` and ``shift``
     - +20.4 ps, +20.4 ps
     - +19.1 ps, +19.1 ps
   * - setup at TT, FF
     - +102.1 ps, +150.1 ps
     - same
   * - hold at FF, both modes
     - +6.2 ps
     - same
   * - worst slew, capacitance
     - 316.2 ps of 320 ps (``eco__143243_/A3``, a new cell), 12.07 fF of
       23.04 fF at SS; 0 pins over
     - 299.4 ps
   * - ``frozen``
     - ports, pins, pin order, outline and placement 0 changes (the three
       removed cells listed in ``signoff/rupert_trg_eco.frozen.toml``); 445
       cells added, 3 removed, 24 resized, 0 moved, 1,357 nets rerouted
     - 404 added, 0 removed, 9 resized, 1,227 nets rerouted
   * - ``equiv``
     - PASS, 12,838 of 12,838 registers, 50 of 50 outputs, 750 of 750
       macro inputs, with the ``SI`` hold
     - 12,832 registers
   * - ``rtl``
     - PASS, 6 of 6 items
     - same
   * - power at SS (estimate), drop
     - 63.69 mW (49.23 mW in the SRAMs); VDD 1.77% (11.2 mV), VSS 1.70%
       (10.7 mV)
     - 63.68 mW; same drop
   * - placed cells, timed and excepted endpoints
     - 90,521; 53,003 and 2,526
     - 90,483; 52,979 and 2,526
   * - DRC, LVS, routing
     - 0 judged markers on 79 of 391 windows (41,888 in the 16 rules
       that stock blocks break too); GDS equals the database; 0 opens,
       shorts or router violations over 91,216 signal nets
     - same
   * - gate simulation, mutants, coverage
     - 24 of 24 (with ``learn,length_limit``); 28 of 30 and 19 of 20;
       99.2% and 96.9%
     - 24 of 24; 28 of 30 and 19 of 20; 99.2% and 96.8%

Project checks::

    CLOCK_TREE PASS: worst skew 64.3 ps (limit 80.0), worst insertion 323.7 ps (limit 350.0), 6 domains
    GRAY_BUS PASS: 4 buses of 4 bits at SS, worst delay 156.8 ps (limit 700.0), worst spread 49.7 ps (limit 150.0)
    GRAY_BUS PASS: 4 buses of 4 bits at FF, worst delay 80.5 ps (limit 700.0), worst spread 25.9 ps (limit 150.0)
    VT_SHARE PASS: SLVT 9.7% of 90521 cells (limit 28.0%)
    UTILIZATION PASS: utilization 57.4% (target 56 +-2.0%)
    SCAN_ENABLE PASS: all 12806 SE pins follow scan_en through buffers and inverters (281 cells, at most 25 deep, even inversions)
    SCAN FLUSH PASS chains 8 lengths 1592..1620 scan flops 12806
    FOURSTATE PASS: 2140 core cycles checked
    LANESIM PASS 34968 blocks, 2 alignments, 1 loss, no trigger

Release steps
-------------

In the same clone and on the same database. ``make results`` and ``make
handoff`` ran on one core each (13 and 14) beside the sign-off, so their
times are longer than on free cores; the generated documents were copied
from the clone into the tree.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make results RESULTS_RUN=r23 RESULTS_CPU=13``
     - 17 min 13 s
     - ``doc/results.rst`` and ``doc/occupancy.png``; Gray buses PASS at
       SS and FF as above; the lane simulation on the final netlist built
       in 485 s, ran 40,000 cycles in 55 s and matched the RTL run in all
       39,952 cycles
   * - ``make handoff HANDOFF_CPU=14 HANDOFF_JOBS=1``
     - 18 min 45 s
     - 18 steps pass, each view read back (Results on r23 in
       ``doc/handoff.rst``)
   * - ``make pin-order PIN_ORDER_RUN=r23``
     - 2 s
     - ``PIN_ORDER PASS: 422 signal pins and 2 power layers``; the table
       equals release 1.0's but for its header
   * - ``make picture``
     - 23 s
     - ``doc/layout.png``
   * - ``signoff run signoff/rupert_trg_eco.toml -j 8 --release --out build/signoff_release``
     - 34 min 19 s
     - ``SIGNOFF PASS rupert_trg: 31 passed; not applicable: antenna,
       rebuilt, levels``, release bars applied, nothing open; ``PASS record
       18 of 18 items passed``
