r22: the release run of release 1.1
====================================

``r22`` rebuilt release 1.1 unaided from a fresh clone with an empty
``build/`` (a link to an empty folder) and the locked files beside it, at 10
threads, and signed it off. It is the first run that rebuilds the ECO with
no stage stamp written by hand (one of ``r17``'s stage stamps had been
written by hand).

How it ran
----------

The flow and ECO part started first, at ``3ad7a4a``, while the ``SI`` hold
and the ring data assertion (``e05``) were being written::

    make eco11 NUM_CORES=10 FLOW_CPUS=0-9

Once it had ended, the clone was brought to ``adb26fb`` (``git pull
--ff-only``; the commits between change the sign-off configuration, the
project checks, the ring unit bench, the release patch and records, and no
input of a flow or ECO stage), and the sign-off ran there::

    make signoff-1.1 NUM_CORES=10 FLOW_CPUS=0-9 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record

Its copy of release 1.0 was made again from the regenerated patch (144
files matched ``eco/release-1.0.sha256``), and every flow and ECO stage
answered "inputs unchanged", so the database judged is the one that ``make
eco11`` built. So this is one rebuild from an empty folder, in two
commands at two commits; no stage ran twice.

.. list-table::
   :header-rows: 1

   * - part
     - time (UTC, 24 to 25 December)
     - minutes
   * - release 1.0 in the copy: synthesis to placement
     - 22:53 to 23:10
     - 17
   * - clock tree, global route
     - 23:10 to 23:25
     - 15
   * - detailed route (26,131, 3,218, 2,180, 74, 7, 6, 6, 0 violations)
     - 23:25 to 00:24
     - 59
   * - fill, final report, the copy's ECO stage (two swaps in place)
     - 00:24 to 00:39
     - 15
   * - release 1.1 synthesis and scan swap, the patch
     - 00:39 to 00:48
     - 9
   * - patch placed
     - 00:48 to 00:49
     - 1
   * - patch routed (1,081 nets)
     - 00:49 to 01:14
     - 25
   * - timing, repair chosen
     - 01:14 to 01:18
     - 4
   * - repair round placed, routed (35 nets), timed
     - 01:18 to 01:43
     - 25
   * - final report and GDS
     - 01:43 to 01:49
     - 6
   * - ``make eco11`` in all
     - 22:53 to 01:49
     - 176
   * - sign-off (12 jobs) and project checks
     - 01:50 to 02:26
     - 37

No ``DRT-1231`` stop came in either routing stage, so each ran one round.

Release 1.0 rebuilt
-------------------

The copy's flow and ECO stage rebuilt release 1.0 exactly: ``5_route.odb``,
``6_final.odb`` of the flow and ``6_final.odb`` and ``6_final.v`` of its ECO
stage have the same SHA-256 as ``r14``'s. Its first detailed-route pass
left 26,131 violations, as in ``r11`` and ``r13``, and the last none. The
copy's ECO stage swapped two cells to SLVT in place (``place5725``,
``u_template_compare.read_data_q[167]``) and took setup at SS from -10.5
to +7.5 ps on its extraction, as in ``r14``.

The ECO
-------

The 1.1 synthesis (``1_2_yosys.v``), the patch (``patch.json``) and the
patched database (``6_1_patched.odb``) have the same SHA-256 as ``r17``'s.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r22``
     - ``r17``
   * - patch
     - 401 cells added (59 scan flops, 0 ties), 0 removed, 20 pins
       connected again, 59 flops spliced into chains
     - same
   * - cells moved
     - 0 (every start cell locked)
     - same
   * - fill
     - 574 removed under new cells, 112,837 kept, 396 added in the gaps
     - same
   * - nets routed
     - 594 of the patch, 487 held nets over new cells, 1,081 in all;
       153 other held nets given new wiring by the router; 89,941 unchanged
     - same
   * - detailed route passes
     - 4,464, 437, 258, 58, 15, 15, 0
     - same
   * - repair round
     - 3 buffers added, 4 resized, 11 swapped in place, 28 pins connected
       again, 12 fill cells out and 15 in; 35 nets routed (602, 29, 23, 5,
       5, 0), 91,143 unchanged
     - same

Slack of the ECO stage's own extraction (``eco/repair.tcl``; the flow's
constraints, with ``scan_en`` left free, so the shift paths are timed at
the functional clocks too):

.. list-table::
   :header-rows: 1

   * - ps
     - after the patch's routing
     - after the repair round
     - ``r17``
   * - setup at SS
     - -286.0 (TNS -11,598.7)
     - +2.3
     - same
   * - hold at SS
     - +24.5
     - +24.4
     - same
   * - setup at FF
     - +150.1
     - +150.1
     - same
   * - hold at FF
     - +6.2
     - +6.2
     - same

The final database ``6_final.odb`` and ``6_final.v`` have the same SHA-256
as ``r17``'s. The GDS has the same size and the same 13,054,772 records;
only the date fields of the library header and of 195 structure headers
differ. So every figure of the database matches ``r17``'s, and none moved.

Sign-off
--------

::

    SIGNOFF PASS rupert_trg: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff-1.1: the sign-off command and every project check passed

``record`` is not applicable because this run wrote the record
(``--record``). It wrote ``runs/signoff.csv`` with the same 16 figures that
``r19`` had written, so the file did not change. ``r21``'s record check on
the same database had compared 18 of 18 items equal.

.. list-table::
   :header-rows: 1

   * - item
     - ``r22``
     - ``r21`` and ``r19``
   * - setup at SS, ``func`` and ``shift``
     - +2.3 ps, +10.1 ps
     - same
   * - hold at SS, ``func`` and ``shift``
     - +19.1 ps, +19.1 ps
     - same
   * - setup at FF, both modes
     - +150.1 ps
     - same
   * - hold at FF, both modes
     - +6.2 ps
     - same
   * - ``frozen``
     - ports, pins, pin order, outline and placement 0 changes; 404 cells
       added, 0 removed, 9 resized, 0 moved, 1,227 nets rerouted
     - same
   * - ``equiv``
     - PASS, 12,832 of 12,832 registers, 50 of 50 outputs, 750 of 750
       macro inputs, with the ``SI`` hold
     - ``r21`` the same; ``r19`` FAIL (12 registers, without the hold)
   * - ``rtl``
     - PASS, 6 of 6 items
     - same
   * - power at SS (estimate), drop
     - 63.68 mW; VDD 1.77%, VSS 1.70%
     - same
   * - placed cells, timed and excepted endpoints
     - 90,483; 52,979 and 2,526
     - same
   * - gate simulation, mutants, coverage
     - 24 of 24; 28 of 30 and 19 of 20; 99.2% and 96.8%
     - same

Project checks::

    CLOCK_TREE PASS: worst skew 64.3 ps (limit 80.0), worst insertion 325.0 ps (limit 350.0), 6 domains
    GRAY_BUS PASS: 4 buses of 4 bits at SS, worst delay 156.8 ps (limit 700.0), worst spread 49.7 ps (limit 150.0)
    GRAY_BUS PASS: 4 buses of 4 bits at FF, worst delay 80.5 ps (limit 700.0), worst spread 25.9 ps (limit 150.0)
    VT_SHARE PASS: SLVT 9.7% of 90483 cells (limit 28.0%)
    UTILIZATION PASS: utilization 57.4% (target 56 +-2.0%)
    SCAN_ENABLE PASS: all 12800 SE pins follow scan_en through buffers and inverters (281 cells, at most 25 deep, even inversions)
    SCAN FLUSH PASS chains 8 lengths 1592..1618 scan flops 12800
    FOURSTATE PASS: 2140 core cycles checked
    LANESIM PASS 34968 blocks, 2 alignments, 1 loss, no trigger

Release steps
-------------

In the same clone and on the same database, beside the end of the
sign-off (so the times are longer than on free cores):

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make handoff HANDOFF_CPU=0-5 HANDOFF_JOBS=6``
     - 3 min 54 s
     - 18 steps pass, each view read back (Results on r22 in
       ``doc/handoff.rst``)
   * - ``make results RESULTS_RUN=r22``
     - 15 min 43 s
     - ``doc/results.rst`` and ``doc/occupancy.png``; Gray buses PASS at
       SS and FF as above; the lane simulation on the final netlist built
       in 586 s, ran 40,000 cycles in 51 s and matched the RTL run in all
       39,952 cycles
   * - ``make pin-order PIN_ORDER_RUN=r22``
     - 2 s
     - ``PIN_ORDER PASS: 422 signal pins and 2 power layers``; the table
       equals release 1.0's but for its header
   * - ``make picture``
     - 14 s
     - ``doc/layout.png``
   * - ``signoff run signoff/rupert_trg_eco.toml -j 8 --release --out build/signoff_release``
     - 33 min 6 s
     - ``SIGNOFF PASS rupert_trg: 31 passed; not applicable: antenna,
       rebuilt, levels``, release bars applied, nothing open; ``PASS record
       18 of 18 items passed``

The generated documents were copied from the clone into the tree.
