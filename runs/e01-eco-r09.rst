e01: ECO stage on r09's routed database
=======================================

``r09`` missed ``func`` setup at SS by 10.5 ps on 13 endpoints, 116 ps in
all, on extracted parasitics. Global route had read the same paths at
+16.9 ps. This record reads the routed path, then runs the ECO stage
(``flow/eco.tcl`` through ``make -o final eco``) on a copy of ``r09``'s final
database at 4 threads. The flow's stages are untouched; the ECO writes its own
folder (``build/flow_r09_eco``).

The routed path
---------------

``scripts/path_routes.tcl`` on ``r09`` (OpenRCX, SS, ``func``) lists the 13
endpoints: 12 of ``snap_first_age`` and ``snap_last_age`` in ``u_fit_accum``
and one ``u_template_compare.step_match_q``. The worst runs from
``u_fit_accum.seg_number[7]`` through the segment compare into the restart
select, then through two select buffers to every snapshot and sum register::

    Fanout    Cap   Slew  Delay   Time   Description
         4    3.3   48.1   79.2  367.7 v u_fit_accum.seg_number[7]/QN (SDFHx1_ASAP7_75t_L)
         1    1.1   17.8   62.1  430.2 ^ _085124_/Y (XOR2x2_ASAP7_75t_R)
         3   25.1  118.4   38.7  512.0 v _085128_/Y (NOR2x2_ASAP7_75t_SL)
                160.1   40.2  552.2 v place5905/A (BUFx3_ASAP7_75t_SL)
        10   21.8   75.6   42.3  716.5 v place5780/Y (BUFx3_ASAP7_75t_L)
                93.0   20.2  736.7 v _105125_/B (NOR2x2_ASAP7_75t_R)
        48   41.9  118.7   51.6  826.3 ^ place5728/Y (BUFx5_ASAP7_75t_L)
               209.8   63.1  889.4 ^ place5725/A (BUFx10_ASAP7_75t_L)
        64   50.2   74.9   65.3  954.6 ^ place5725/Y (BUFx10_ASAP7_75t_L)
               188.6   59.9 1014.6 ^ _107770_/B (OA21x2_ASAP7_75t_R)
                            1110.5   data arrival time
                            1100.0   data required time

Of the 822 ps from the launching clock pin to the D pin, about 187 ps are
wire delay and the rest is cell delay. Four nets carry nearly all of the
wire delay:

.. list-table::
   :header-rows: 1

   * - net
     - fanout
     - routed (um)
     - half perimeter (um)
     - layers (um)
   * - ``_020628_`` (compare result)
     - 3
     - 103.9
     - 101.4
     - M2 12.3, M3 9.2, M4 82.3
   * - ``net5779`` (step select)
     - 10
     - 89.0
     - 62.7
     - M2 21.1, M3 27.7, M4 40.0
   * - ``net5727`` (restart select, first buffer)
     - 48
     - 108.0
     - 40.4
     - M2 36.0, M3 51.0, M4 15.5, M6 5.1
   * - ``net5724`` (restart select, second buffer)
     - 64
     - 126.8
     - 52.1
     - M2 45.3, M3 54.9, M4 26.6

None is detoured: the compare result and the step select run nearly
straight, and the select nets are trees over 48 and 64 loads. The compare
result crosses 100 um because ``u_fit_accum`` is spread over the core centre
beside the SRAMs, and the select is routed on M2 to M4, where the
resistance is highest. Launch clock arrival is 288.5 ps and capture
259.8 ps after pessimism removal, so the ``core_clk`` skew between the two
registers costs another 28.7 ps.

ECO
---

The stage read the database, extracted it with OpenRCX, and repaired setup
and hold to 5 ps margins::

    ECO before: slow setup WNS -10.5 TNS -116.3
    ECO before: fast hold WNS 6.2 TNS 0.0
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -10.471 |      -36.3 |     -116.3 |     13 | u_fit_accum.snap_last_age\[0\]/D
        final |       0 |       2 |        0 |      0 |     0 |    +0.0% |    7.503 |        0.0 |        0.0 |      0 | u_fit_accum.snap_last_age\[0\]/D
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0033] No hold violations found.
    ECO: 0 cells added, 2 resized, 0 moved, 0 connected again, 0 removed (fillers not counted)
    ECO: 2 cells swapped in place, 0 nets routed again
    ECO: no wire changed, detailed routing skipped
    [INFO ANT-0002] Found 0 net violations.
    ECO after routing, extracted: slow setup WNS 7.8 TNS 0.0
    ECO after routing, extracted: fast hold WNS 6.2 TNS 0.0

The two swaps, from the final netlists:

- ``place5725``, the 64-load restart select buffer: ``BUFx10_ASAP7_75t_L`` to
  ``BUFx10_ASAP7_75t_SL``;
- ``u_template_compare.read_data_q[167]``: ``SDFHx1_ASAP7_75t_L`` to
  ``SDFHx1_ASAP7_75t_SL``.

A threshold swap keeps the cell's outline and pins, so no wire changed and
detailed routing was skipped. The first attempt of this stage destroyed the
wires of the seven nets on the two cells and started a full detailed route
(10% after 9 minutes at 4 threads, 19.9 GB); it was stopped, and
``flow/eco.tcl`` now reroutes only nets on new, moved or reconnected cells
and on cells resized to another footprint. The stage then took 21 minutes
with its report and stream.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r09``
     - ``r09`` after ECO
   * - setup WNS, SS, ``func`` (ps)
     - -10.5
     - +7.8 (the stage's extraction)
   * - setup TNS, SS, ``func`` (ps)
     - -116.3
     - 0
   * - hold WNS, FF, ``func`` (ps, the stage's extraction)
     - +6.2
     - +6.2
   * - cells changed
     -
     - 2 swapped to SLVT
   * - nets routed again
     -
     - 0

Seven nets left open
--------------------

Sign-off on that database failed LVS and parasitics on exactly the seven
nets of the two swapped cells::

    FAIL  lvs          5 of 7 items passed, 605 s
            fail opens: 7 of 90776 nets open: clknet_leaf_4_u_template_compare.read_clk (...), net5724 (_136152_/A on M1 at 78.111 80.595 um does not reach _136140_/A), net5727 (...) and 2 more
    FAIL  parasitics   0 of 3 items passed, 694 s
            fail SS: 7 of 90774 loaded nets have no or partial parasitics (unrouted or open?): _005698_, _005762_, net5724, net5727, net8211 and 2 more

The swaps themselves keep the wires. A test on ``r09`` (``replace_cell
place5725 BUFx10_ASAP7_75t_SL`` between ``global_route -start_incremental`` and
``-end_incremental``) shows the wires of ``net5724`` and ``net5727`` intact
after the swap (553 and 434 wire shapes) and gone after
``-end_incremental``, which drops the detailed wires of every net on a
changed cell. The stage's own extraction after the ECO therefore read those
nets without wires, and its +7.8 ps is not a figure of a complete layout.

``flow/eco.tcl`` now ends the incremental global route only when detailed
routing follows, and ``scripts/check_wired.tcl`` stops the stage if any
signal net with two or more pins has no wiring. That check was run on the
broken database (``WIRED FAIL: 7 of 90774 signal nets have no wiring``,
the same seven nets) and on ``r09`` (``WIRED PASS``).

The stage times ``func`` only. Hold in ``shift`` and sign-off's own figures
come from the sign-off of the database that the corrected stage writes.

Later, in r11
-------------

The stage's own counts in ``r11`` (``runs/r11-release.rst``) show that the
incremental global route drops those wires already during the setup repair
(0 unwired nets after ``repair_design``, 7 after the setup repair), and not
only when it is ended. The stage now applies swaps in place in a second pass
(``flow/eco_apply.tcl``) to the routed database as the flow left it, and
writes that database before any extraction.
