r19: sign-off of release 1.1 on the holdoff ECO database
=========================================================

``make signoff`` (since renamed ``make signoff-1.1``) ran in a working checkout
at ``ed12d70``, with release 1.1 as the tree's sources and ``files.synth``
prefixed (``SIGNOFF_JOBS=12``,
``SIGNOFF_ARGS=--record``, ``NUM_CORES=8 FLOW_CPUS=0-7``). Its build folder
held ``r14``'s database of release 1.0 in the copy and ``r17``'s ECO stages,
and every stage found its inputs unchanged by content, release 1.0's flow
and ECO stage as well as the patch, routing, timing and repair of the ECO.
The database judged is therefore ``r17``'s, whose patch, routing passes and
repair are in `r17-holdoff-eco-routed.rst`. What was new is ``files.synth``,
the flow's 1.1 synthesis with its generated names prefixed (``e04``). The
sign-off took 31 minutes, the project checks 6.

::

    FAIL  equiv        5 of 6 items passed, 1813 s
            fail registers: 12 of 12778 registers' next states differ from the synthesised netlist
            note: 61 registers of the synthesised netlist have no partner
    PASS  rtl          6 of 6 items passed, 1837 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rupert_trg (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, record

Release 1.1 is not signed off. ``equiv`` is down from 9,437 differing
registers in ``r17`` to 12, all in ``g_recip[0]`` and ``g_residual[0]``,
with 61 registers of ``g_recip[0].u_freq_recip`` left without a partner.
Their cause is open (``e04``). Every other check and every project check
passed. The run renewed ``runs/signoff.csv`` with release 1.1's figures.
Release 1.0's record stays at its commit and in the release patch, so
``make signoff-1.0`` still compares with it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``r11``, ``r18``)
     - release 1.1 (``r19``)
   * - setup, ``func`` at SS / TT / FF (ps)
     - +7.5 / +102.1 / +150.1
     - +2.3 / +102.1 / +150.1
   * - hold, ``func`` at SS / TT / FF (ps)
     - +20.1 / not recorded / +6.2
     - +19.1 / +13.8 / +6.2
   * - setup, ``shift`` at SS (ps)
     - +20.5
     - +10.1
   * - cells placed, cell area
     - 90,079, 12,347.6 um²
     - 90,483, 12,400.5 um²
   * - power at SS on the workload (estimate)
     - 63.60 mW
     - 63.68 mW
   * - static drop, VDD and VSS
     - 1.77%, 1.70%
     - 1.77%, 1.70%
   * - timed endpoints, excepted endpoints
     - 52,743, 2,442
     - 52,979, 2,526
   * - wire length
     - 517,262 um
     - 523,796 um
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.2%, 96.8%
     - 99.2%, 96.8%
   * - gate simulation
     - 24 of 24
     - 24 of 24

The ``shift`` setup figure moved because the worst path in that mode is now
the ring read of the new registers (``u_ring_node.ring_address[3]`` to
``u_core_regs.core_rdata[1]``, +10.1 ps).

``frozen`` compared the database with release 1.0's: ports, pin shapes, pin
order, outline and placement have 0 changes. The command counted 404 cells
added, 0 removed, 9 resized, 0 moved and 1,227 nets rerouted (these count
the repair round with the patch).

Project checks
--------------

All passed on ``build/flow_eco11`` in this run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock skew and insertion, six domains
     - worst skew 64.3 ps of 80, worst insertion 325.0 ps of 350 (``core_clk``);
       lane clocks 14.9 to 19.1 ps of skew and 193.2 to 196.2 ps of insertion
   * - Gray pointer buses at SS
     - worst delay 156.8 ps of 700, worst spread 49.7 ps of 150
   * - Gray pointer buses at FF
     - worst delay 80.5 ps of 700, worst spread 25.9 ps of 150
   * - SLVT share
     - 9.7% of 90,483 cells (LVT 18,040, RVT 63,673, SLVT 8,770), at most 28%
   * - utilization
     - 57.4% against 56 +-2%
   * - scan flush
     - 8 chains of 1,592 to 1,618 flops, 12,800 scan flops
   * - four-state reset simulation
     - 2,140 core cycles, no control output unknown after reset
   * - lane simulation
     - 34,968 blocks, 2 alignments, 1 loss, no false trigger

Endpoints under exceptions
--------------------------

Release 1.1 puts one new register under timing exceptions: ``reg_holdoff``
in ``u_core_regs``, 21 enabled flops on ``core_clk`` that a ring write to
``HOLDOFF_LO`` or ``HOLDOFF_HI`` loads from the ring node's held data. Their
D pins are reached from ``ring_write``, ``ring_address`` and ``ring_wdata``,
launched on ``ring_clk``, so the ring data bounds in
``constraints/crossings.sdc`` now cover them too. The other new registers
(``holding``, ``holdoff_left_q`` and ``holdoff_count`` in ``u_trigger_out``)
are fed only from ``core_clk`` and are fully timed. No endpoint of release
1.0 left an exception.

The figure ``excepted_endpoints`` adds up the endpoints of every exception
command in both modes, so each holdoff bit counts four times. That gives 21
x 4 = 84, exactly the rise from 2,442 to 2,526.

.. list-table::
   :header-rows: 1

   * - endpoints
     - constraint
     - modes
     - allowed by
     - proof or assertion
   * - ``u_core_regs.reg_holdoff[0:20]/D``
     - ``set_max_delay 700.0 -ignore_clock_latency -from $ring_data -to
       [get_clocks core_clk]``, ``constraints/crossings.sdc`` line 65
     - ``func``, ``shift``
     - Rupert-TRG design specification, Register ring, Transfers to the
       core (the holdoff halves are in Registers)
     - none needed, since the path crosses from ``ring_clk`` to
       ``core_clk``; the crossing is the ``qualified`` entry of
       ``signoff/rupert_trg_eco.toml``
   * - ``u_core_regs.reg_holdoff[0:20]/D``
     - ``set_false_path -hold -from $ring_data -to [get_clocks core_clk]``,
       ``constraints/crossings.sdc`` line 67
     - ``func``, ``shift``
     - as above
     - as above

Neither is a multicycle or false path inside one clock. No assertion checks
that the ring data stay still while ``ring_request`` is high. The ring unit
bench writes both halves through the handshake and checks ``reg_holdoff``
after each write, which shows that the value arrives but does not prove
that the data were held. The sign-off's crossings check leaves data
stability to the bench.

At this run no assertion held the data still. One was added afterwards
(run ``e05``; design review row H1): the ring unit bench
(``tests/unit/ring/ring_tb.sv``, "Ring data into the core held still during
a request") samples ``ring_write``, ``ring_address`` and the write data into
the core at every falling ``ring_clk`` edge while ``ring_request`` is high
and fails on any change. It passed over 3,424, 3,454 and 3,442 requests
(seeds 1 to 3), and failed on its bench fault, a data bit flipped halfway
through the fifth request (``make -C tests/unit/ring fault``).

The counts were reproduced outside the command by an OpenSTA script (not
committed) that holds back each path exception as the command does and
lists its endpoints on the SS libraries without parasitics: 1,264 in
``func`` and 1,178 in ``shift`` for release 1.0, 1,306 and 1,220 for 1.1.
The only difference is at lines 65 and 67, from 211 to 232 endpoints per
command in each mode.

Not run
-------

The release steps (hand-off views, results, pin order, picture and
``signoff run --release``) were not run on this database, since it is not
signed off. This run rebuilt nothing, so it is not the clean release run
that rebuilds release 1.0 and the ECO from an empty ``build/``; the figures
of such a run have not been compared with ``r17``'s.
