e05: equivalence of release 1.1 with the scan flops' SI pins held
==================================================================

Run ``e04`` left ``equiv`` of ``r17``'s ECO database failing on 12
registers (``g_recip[0].u_freq_recip.quotient_2[9:11]`` and
``quotient_3[6:8]``, ``g_residual[0].u_fit_residual.edge_z[0:5]``) with 61
of ``g_recip[0]`` without a partner. The same final netlist passed with
every scan flop's ``SI`` pin tied to 0 and failed with the chains as
routed, against the same synthesis, although ``scan_en`` was held at 0.
This run shows that ``SI`` has no effect in functional use and holds it
in the proof. All of it was run in a working checkout on ``r17``'s
database (``build/flow_eco11``, every stage stamp unchanged since ``r19``).

The scan enable tree
--------------------

``make check-scan-enable`` (``scripts/scan_enable_check.tcl``) reads the
database and traces every scan flop's ``SE`` pin back to its driver, net by
net. A pin passes only if it reaches the ``scan_en`` port through buffers,
delay buffers and inverters alone, with an even number of inverters. On
``r17``'s ``6_final.odb``::

    SCAN_ENABLE [build/flow_eco11/results/6_final.odb]: 12800 scan flops; 12800 SE pins reached from port scan_en; 281 cells on the way, at most 25 deep: 1 BUFx12_ASAP7_75t_R, 4 BUFx16f_ASAP7_75t_R, 9 BUFx2_ASAP7_75t_L, 52 BUFx3_ASAP7_75t_L, 198 BUFx5_ASAP7_75t_L, 17 BUFx6f_ASAP7_75t_L
    SCAN_ENABLE PASS: all 12800 SE pins follow scan_en through buffers and inverters (281 cells, at most 25 deep, even inversions), build/flow_eco11/results/6_final.odb

The tree has no inverter, so every ``SE`` pin is 0 while ``scan_en`` is 0.
The scan flops are 12,797 ``SDFHx1_ASAP7_75t_L``, 2 ``SDFHx2_ASAP7_75t_L``
and 1 ``SDFHx1_ASAP7_75t_SL``. The other registers (12
``DFFASRHQNx1``, 8 ``DFFLQx4``, 20 ``DLLx*`` lockup latches) have no ``SI``.

The check was seen to fail: ``make project-checks-fails`` reconnects one
``SE`` pin, in memory, to the net of the flop's ``D`` pin
(``SCAN_ENABLE_FAULT=other_net``)::

    SCAN_ENABLE miss: g_interp\[0\].u_crossing_interp.divisor_1\[0\]/SE: net _000611_ is driven by u_crossing_detect.det_slot_d\[0\] (SDFHx1_ASAP7_75t_L), neither buffer nor inverter
    SCAN_ENABLE FAIL: 1 of 12800 SE pins are not driven from scan_en through buffers and an even number of inverters
    PASS: scan_enable_check rejects se_on_other_net

The platform's Liberty gives every ``SDFH`` and ``SDFL`` size the same
next state (``asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib``)::

    next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";

With ``SE`` = 0 this is ``!D``, the inverted ``QN`` state of a D flop,
whatever ``SI`` carries. So holding ``SI`` at 0 beside ``scan_en`` = 0
changes no register's next state.

The hold
--------

``[[inserted]]`` of ``signoff/rupert_trg_eco.toml`` (and of
``signoff/rupert_trg.toml``, release 1.1's full-flow configuration) now
holds ``"SDF*/SI" = 0`` beside ``scan_en = 0``: the ``SI`` pin of every cell
whose name starts with ``SDF``, which on this platform are the ``SDFH`` and
``SDFL`` scan flops of every size and flavour. The pattern, rather than the
three cells of ``r17``, keeps the hold whole if a later repair resizes a
scan flop. Release 1.0's configuration is unchanged.

Three runs of ``signoff run signoff/rupert_trg_eco.toml --only equiv`` on
``r17``'s database, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - hold
     - result
     - time
   * - the three cells by full name (``SDFHx1_ASAP7_75t_L/SI``,
       ``SDFHx1_ASAP7_75t_SL/SI``, ``SDFHx2_ASAP7_75t_L/SI``)
     - PASS, 6 of 6 items
     - 68 s
   * - ``SDF*/SI``, in a scratch copy of the configuration
     - PASS, 6 of 6 items
     - 66 s
   * - ``SDF*/SI``, the committed configuration
     - PASS, 6 of 6 items
     - 56 s

The last run's items::

    ports: the same port bits as the synthesised netlist
    outputs: 50 of 50 outputs proved equal to the synthesised netlist
    registers: 12832 of 12832 registers' next states proved equal to the synthesised netlist
    clocks: 12820 of 12820 registers' clocks and edges proved equal to the synthesised netlist
    resets: 12820 of 12820 registers' resets and sets proved equal to the synthesised netlist
    macros: 750 of 750 macro inputs proved equal to the synthesised netlist
    note: compared only with scan_en = 0, SDF*/SI = 0

``points.txt`` is empty: no point was left undecided, and none rests on
random runs. Every register has a partner. ``r19`` took 1,813 s to fail the
same check with only ``scan_en`` held, so the chains' wiring, which the
proof had to carry as free logic, was also what made it slow.

This closes ``equiv`` on ``r17``'s database. No ``tool:`` row was needed.
The clean release run judges it again on the database it rebuilds.

Ring data held still during a request
-------------------------------------

The ring unit bench (``tests/unit/ring/ring_tb.sv``) now asserts that
``ring_write``, ``ring_address`` and the write data into the core do not
change while ``ring_request`` is high, sampled at every falling
``ring_clk`` edge. These are the data behind the ring data bounds of
``constraints/crossings.sdc`` (lines 65 and 67), whose 84 excepted
endpoints ``r19`` named. ``make -C tests/unit/ring`` on this checkout::

    seed 1: ring data held still over 3424 requests (0 changes while a request was high)
    seed 2: ring data held still over 3454 requests (0 changes while a request was high)
    seed 3: ring data held still over 3442 requests (0 changes while a request was high)
    BENCH ERROR at 505.658 ns: ring data into the core changed while ring_request was high: write, address, data 0051598, was 0051599
    PASS: the ring data check rejects data changed mid-request

The last two lines are the bench fault (``+fault=ring_data_mid_request``):
bit 0 of the write data into the core flipped one ring cycle after the
fifth request rose, until it fell. The check also fails if it sees no
request at all. It samples once a ring cycle, so a change that returns
within half a ring cycle would pass unseen; the ring node's registers
change only on ``ring_clk`` edges.
