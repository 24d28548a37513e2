r07: first routed block and first full sign-off
===============================================

The whole flow from synthesis to GDS on the frozen RTL (``019df95``), with
the flow scripts of commit ``90f73a6``: stock tree settings with the SRAM
clock pins hung on register leaves, no ``scan_mode`` buffering, 8 threads.
Synthesis to detailed placement took 29 minutes, the tree 12, global route
23, detailed route 128 (from 25,589 violations after the first pass to 0 at
the seventh) and fill, report and stream 8.

Run figures (flow reports; the sign-off figures follow)::

    global route    overflow 0 on M2 to M7, 20.3% of resources used
                    WNS +3.7 ps, TNS 0, hold met with 15 ps margin (287 hold buffers)
    detailed route  0 violations, 522,599 um of wire, 928,014 vias
    cells           213,540 instances: 96,184 standard cells, 112,062 fillers,
                    5,284 taps, 10 SRAMs; 13,675 repair and 9,906+ hold buffers
    area            cells 12,830 um², taps 154 um², SRAMs 7,022 um²

The global route congestion map (``make congestion-picture``, committed as
``doc/congestion.png``) shows the busiest GCells at the mouths of the two
SRAM rows, where the datapath meets the SRAM pin channels, at 80 to 100% of
the tracks that the 25% adjustment and the straps leave; the router reported
no overflow.

Sign-off
--------

``signoff run signoff/rupert_trg.toml -j 12`` on ``build/flow/results/6_final.*``
with the constraints of commit ``0376945``, and again with ``--record`` on
commit ``af2169b`` after the shift constraints changed (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, size, structure, crossings, placement,
       grid, macros, parasitics, corners, lvs, equiv
     - pass
   * - slack, ``func``
     - setup at SS -15.3 ps on 2 endpoints (``u_trend_ram1`` read data into
       ``u_mem_access.south_data_q``); TT and FF met; hold met at every corner
   * - slack, ``shift``
     - setup met; hold misses on 2,606 (SS) to 3,118 (FF) endpoints, all on D
       pins of scan flops and one clock gate enable; the reset synchronizers'
       removal misses of the first run are false in shift since ``af2169b``
   * - electrical
     - 15 pins over the 320 ps slew limit at SS (19 at FF): the ``scan_mode``
       net and the south SRAM row's read-data gates
   * - power, ir, drc, routing, gatesim, mutants, rtl, clocks, sdc,
       constrained, exceptions, goals, faults
     - pass (IR drop 1.77%, 0 DRC violations, gatesim 24 of 24)
   * - verdict of the recorded run
     - SIGNOFF OPEN: 27 passed, slack and electrical open (listed); frozen,
       antenna, rebuilt, levels and record not applicable

The ``func`` setup miss is slew: ``u_trend_ram1``'s ``rd_out[9]`` drives an
AO22x1 whose output carries 22.7 fF to the next gate (358 ps of slew), so the
read path loses about 60 ps to two weak gates::

    u_trend_ram1.u_macro/rd_out[9]  0.2398  0.6209 ^
    _107690_/Y (AO22x1_ASAP7_75t_R)  0.2020  0.8229 ^   slew 0.3578
    _107691_/Y (AO221x1_ASAP7_75t_SL) 0.1511 0.9740 ^   slew 0.2731
    u_mem_access.south_data_q[9]/D           1.1894
    slack                                   -0.0153

The same gates are the worst slew pins, and the flow's own repair did not
reach them because its slew limit was met with placement parasitics. The
``shift`` hold misses come from the constraints, not the layout: with
``scan_en`` at 1 every scan flop takes SI and every clock gate is open, so D
and ENA are never captured in shift, yet the shift SDC holds the functional
crossings and lane inputs to the in-phase tester clocks (a lane input with a
0 ns minimum against an entry flop clocked 190 ps after the port, for
example). The SI paths, which are the shift paths, have no miss. A hold
false path to every scan flop's D and every gate's ENA was tried: it cleared
the misses, but ``signoff --early`` then failed ``constrained`` (348 ports
timed for setup with their hold cut) and flagged the false paths as lying
inside one clock without a proof. It was taken out again, and the misses
stand in ``signoff/pending``. The release of the reset synchronizers, which
``scan_mode`` bypasses, stays false in shift.

Worst path of each clock group in each mode, setup at SS and hold at FF
(slack in ps, from the recorded sign-off run with the constraints of commit
``af2169b``; ``path`` is the group of the ``set_max_delay`` bounds on lane
entries, Gray pointers, ring handshakes and resets)::

    func  setup SS asynchronous    925.5  lane3_lock -> u_lane_align.g_lane_rx[3].u_lane_rx.u_write_reset.second_q
    func  setup SS path             21.7  u_lane_align.g_lane_rx[3].u_lane_rx.g_entry[1].entry_q[81] -> u_lane_align.g_lane_rx[3].u_lane_rx.read_lap_q
    func  setup SS core_clk        -15.3  u_trend_ram1.u_macro -> u_mem_access.south_data_q[9]
    func  setup SS ring_clk       4640.5  u_ring_node.response_data[4] -> scan_lockup_19
    func  setup SS rx_clk0         766.6  u_lane_align.g_lane_rx[0].u_lane_rx.g_entry[0].entry_q[35] -> scan_lockup_1
    func  setup SS rx_clk1         724.5  u_lane_align.g_lane_rx[1].u_lane_rx.g_entry[6].entry_q[76] -> scan_lockup_4
    func  setup SS rx_clk2         766.5  u_lane_align.g_lane_rx[2].u_lane_rx.g_entry[2].entry_q[47] -> scan_lockup_11
    func  setup SS rx_clk3         766.5  u_lane_align.g_lane_rx[3].u_lane_rx.g_entry[5].entry_q[34] -> scan_lockup_14
    func  hold FF  asynchronous    135.6  lane1_lock -> u_lane_align.g_lane_rx[1].u_lane_rx.u_write_reset.first_q
    func  hold FF  core_clk          1.5  scan_in[0] -> u_template_compare.read_data_q[220]
    func  hold FF  ring_clk         10.8  u_ring_node.ring_out_data[8] -> u_ring_node.response_data[14]
    func  hold FF  rx_clk0          13.1  u_lane_align.g_lane_rx[0].u_lane_rx.g_entry[6].entry_q[2] -> u_lane_align.g_lane_rx[0].u_lane_rx.g_entry[5].entry_q[10]
    func  hold FF  rx_clk1          12.5  u_lane_align.g_lane_rx[1].u_lane_rx.g_entry[2].entry_q[69] -> u_lane_align.g_lane_rx[1].u_lane_rx.g_entry[2].entry_q[49]
    func  hold FF  rx_clk2          14.3  u_lane_align.g_lane_rx[2].u_lane_rx.g_entry[4].entry_q[75] -> u_lane_align.g_lane_rx[2].u_lane_rx.write_select_q[3]
    func  hold FF  rx_clk3          14.2  u_lane_align.g_lane_rx[3].u_lane_rx.g_entry[4].entry_q[30] -> u_lane_align.g_lane_rx[3].u_lane_rx.g_entry[4].entry_q[57]
    shift setup SS asynchronous   5565.7  core_rst_n -> u_lane_align.g_lane_rx[1].u_lane_rx.u_write_reset.second_q
    shift setup SS core_clk       4657.7  u_lane_align.g_lane_rx[3].u_lane_rx.read_entry_q[1] -> u_lane_align.g_lane_rx[3].u_lane_rx.lap_early_n
    shift setup SS ring_clk       4428.9  scan_lockup_18 -> u_ring_node.in_data_q[15]
    shift setup SS rx_clk0        4568.8  scan_lockup_0 -> u_lane_align.g_lane_rx[0].u_lane_rx.g_entry[1].entry_q[49]
    shift setup SS rx_clk1        4521.0  scan_lockup_5 -> u_lane_align.g_lane_rx[1].u_lane_rx.g_entry[3].entry_q[76]
    shift setup SS rx_clk2        4503.5  scan_lockup_12 -> u_lane_align.g_lane_rx[2].u_lane_rx.g_entry[0].entry_q[41]
    shift setup SS rx_clk3        4609.8  scan_lockup_15 -> u_lane_align.g_lane_rx[3].u_lane_rx.g_entry[4].entry_q[34]
    shift hold FF  core_clk        -92.3  u_ring_node.ring_request -> u_core_regs.u_request_sync.first_q
    shift hold FF  ring_clk         10.8  u_ring_node.ring_out_data[8] -> u_ring_node.response_data[14]
    shift hold FF  rx_clk0         -17.9  lane0_data[10] -> u_lane_align.g_lane_rx[0].u_lane_rx.g_entry[5].entry_q[10]
    shift hold FF  rx_clk1         -16.1  lane1_data[3] -> u_lane_align.g_lane_rx[1].u_lane_rx.g_entry[7].entry_q[3]
    shift hold FF  rx_clk2         -17.0  lane2_data[14] -> u_lane_align.g_lane_rx[2].u_lane_rx.g_entry[3].entry_q[14]
    shift hold FF  rx_clk3         -17.9  lane3_data[61] -> u_lane_align.g_lane_rx[3].u_lane_rx.g_entry[0].entry_q[61]

In ``func`` the rx groups' worst setup ends on lockup latches, whose D is
timed although ``scan_en`` is 0; they have over 700 ps to spare.

Project checks on the same database (``make project-checks``, OpenRCX
extraction at SS and FF)::

    CLOCK_TREE core_clk 9,973 sinks, 340.0 to 389.1 ps, skew 49.1 ps, insertion 389.1 ps (limit 350)  FAIL
    CLOCK_TREE rx_clk0-3 skew 14.7 to 29.9 ps, insertion 185.9 to 198.9 ps
    CLOCK_TREE ring_clk skew 24.2 ps, insertion 193.8 ps
    GRAY_BUS   SS worst delay 161.6 ps (limit 700), worst spread 53.0 ps (limit 150)   PASS
    GRAY_BUS   FF worst delay 76.8 ps, worst spread 20.8 ps                             PASS
    VT_SHARE   SLVT 9.3% of 96,184 cells (limit 28%)                                   PASS
    UTILIZATION 58.7% (target 56 +- 2)                                                  FAIL
    SCAN FLUSH 8 chains of 1,592 to 1,594 flops, lengths and inversion as traced

The extracted ``core_clk`` insertion (389 ps) is 64 ps less than the
placement estimate of the same tree (453 ps), and 63 ps of it is still the
port net; ``r08``'s pin buffer and shorter tree address both.

Utilization grew from 55.6% at the floorplan to 58.7% routed, almost all of it
hold buffers on scan paths (about 10,000, 3.9% of the cell area, see
``r08``).
