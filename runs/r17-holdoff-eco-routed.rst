r17: the holdoff ECO routed on release 1.0's database
=====================================================

The holdoff patch of ``r15`` (401 cells, 59 of them scan flops, 20 pins
connected again, none removed) was placed again on ``r14``'s database of
release 1.0 and routed with the two fixes of ``e03``: the held nets lose the
clock tree's non-default rule while the router runs, and the nets of any
``DRT-1231`` stop are routed again in up to three rounds. ``make eco11`` ran
in a working checkout at 11 threads (``NUM_CORES=11 FLOW_CPUS=0-10``) at
``4e56bfc`` and the commits after it.

Placement of the patch was as in ``r15``. No start cell moved. 574 fill cells
came out under new cells, 112,837 stayed and 396 went into the gaps. 594
nets had to be routed.

The first attempt (``r17a``, 594 nets) showed that the rule was the cause of
``r16``'s markers. There was no marker on M1 in any pass, where ``r16`` had
168. But about 250 shorts on M2 stood from the fourth pass to the
thirteenth, and the count fell only from 530 to 364, so it was stopped after
33 minutes. The new cells stand where fill stood, under M2 wires that the
flow had laid over the empty sites, and a held net can't be moved by the
router because it has no guides. The pins of a new cell under such a wire
have no track.

The second attempt (``r17b``) also takes the wires off every held net that
has an M1 or M2 wire, or a V1 or V2 via, over a new cell, and routes it
again. That added 487 nets, 1,081 in all. The detailed route ended clean in
its seventh pass.

.. list-table::
   :header-rows: 1

   * - pass
     - ``r17a`` (594 nets)
     - ``r17b`` (1,081 nets)
   * - 0
     - 3,480 (586 shorts on M2)
     - 4,464 (560 shorts on M2)
   * - 1
     - 768
     - 437
   * - 2
     - 681
     - 258
   * - 3
     - 530
     - 58
   * - 4
     - 474
     - 15
   * - 5
     - 449
     - 15
   * - 6
     - 418
     - 0
   * - 12
     - 364, stopped
     -

``r17b``'s detailed route took 20.1 minutes (34.0 GB at its peak), the whole
routing stage 25 minutes. No ``DRT-1231`` stop came, so no second round ran.
Beyond the 1,081 nets, the router gave 153 held nets new wiring. 89,941
nets kept their wiring exactly.

Timing on the routed database, extracted (``eco/repair.tcl``)::

    ECO routed, extracted: slow setup WNS -286.0 TNS -11598.7
    ECO routed, extracted: slow hold WNS 24.5 TNS 0.0
    ECO routed, extracted: fast setup WNS 150.1 TNS 0.0
    ECO routed, extracted: fast hold WNS 6.2 TNS 0.0

The patch's gates come from the 1.1 synthesis with no sizing for their
wires, and the write decode of the holdoff registers drives 32 gates from one
``AND3x1`` (498 ps of slew on its loads, against 320 ps). The worst
ring-to-core path into ``u_core_regs.reg_holdoff[14]`` missed its 700 ps
budget by 163.3 ps there. The repair chosen on the routed database adds 3
buffers on that net and resizes 15 cells, with an estimate of +2.7 ps at SS
on global-route parasitics of the changed nets. Its first try stopped at
once, because the gap fill of the repair round took names that the first
round had used (``invalid command name "NULL"`` from ``dbInst_create``). The
names then skipped those in use, and the second try stopped on eight fill
cells "moved" (``UKN-0015``): a name of a first-round filler that had just
come out under a new cell was given to a new filler elsewhere. The names now
also skip every name of the start database. In the first round both rules
give the same names as before, so the patch and routing stages of ``r17b``
were kept, and the patch stage's stamp was written for the changed script
by hand.

The repair round then went through the same patch, routing and timing
stages. Its patch added the 3 buffers, resized 4 cells and swapped 11 in
place, connected 28 pins again, and took out 12 fill cells (4 of them start
cells) with 15 new fill cells in the gaps. It routed 35 nets (17 of the
repair and 18 held nets over its cells) in 17.1 minutes of detailed routing,
with 602, 29, 23, 5, 5 and 0 violations in its six passes, and changed no
other net. No ``DRT-1231`` stop came.

.. list-table::
   :header-rows: 1

   * - ECO stage's extraction
     - after the patch's routing
     - after the repair round
   * - setup at SS (ps)
     - -286.0 (TNS -11,598.7)
     - +2.3
   * - hold at SS (ps)
     - +24.5
     - +24.4
   * - setup at FF (ps)
     - +150.1
     - +150.1
   * - hold at FF (ps)
     - +6.2
     - +6.2

These are the stage's own figures (``eco/repair.tcl``), before release 1.0's
were +7.5 ps of setup at SS and +6.2 ps of hold at FF. The final report and
the stream of the ECO database followed, and ``make eco-frozen`` listed 578
start cells that the ECO removed (574 and 4 fill cells under new cells).

The sign-off command ran on the ECO database from the release 1.1 tree
(``make signoff-eco`` with ``SIGNOFF_ARGS=--record``, 10 jobs). Its first
try failed ``[frozen]`` only on its except list (``578 frozen.except names
that match no change``), since the check does not count fill under new cells
as a change. ``make eco-frozen`` now lists no fill, and the second try
passed ``frozen`` (5 of 5: ports, pins, pin order, outline and placement
equal to release 1.0's). These passed too: placement, grid, size,
structure, macros, design, bench (20 of 20), parasitics, electrical (13 of
13, so no slew miss is left), crossings, slack (48 of 48), corners,
coverage, lvs, clocks, constrained, exceptions, sdc, power, routing, ir, drc
and mutants. ``equiv`` failed::

    FAIL  equiv        2 of 6 items passed, 1706 s
            fail registers: 9437 of 12052 registers' next states differ from the synthesised netlist
            note: 793 registers of the synthesised netlist have no partner
            note: 1064 registers of the final netlist have no partner

The ECO keeps release 1.0's registers and their names, and the 1.1 synthesis
names and merges some of them differently (the remainders of
``u_crossing_interp`` are the first listed). With that many registers
without a partner the comparison of next states fails far beyond the patch.
The patch generator's own self-check compares the patched netlist with the
1.1 synthesis by signature and passes, but that is no proof. The cause was
not worked further in this run.

The run ended::

    SIGNOFF FAIL rupert_trg (not signed off): 28 passed; failed: equiv; not applicable: lock, antenna, rebuilt, levels, record
    figures: ... setup_slack_ns=0.002263 hold_slack_ns=0.006181 timed_endpoints=52979 ... excepted_endpoints=2526 ...

rtl (6 of 6), gatesim (24 of 24 on the ECO netlist), goals and faults
passed as well. Sign-off slack is +2.3 ps of setup and +6.2 ps of hold, and
power 63.7 mW. The ``--record`` run wrote the 1.1 tree's
``runs/signoff.csv``, which was not carried into the release patch, since
the run did not pass.

Not reached: the project checks on the ECO database (they had just started
when the session's work stopped), the 1.1 record with the new excepted
endpoints named, and the release steps.
