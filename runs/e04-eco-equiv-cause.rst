e04: why equivalence failed on the holdoff ECO database
========================================================

The sign-off of ``r17``'s ECO database against the 1.1 synthesis failed
only ``equiv``, and failed it on most of the design::

    fail registers: 9437 of 12052 registers' next states differ from the synthesised netlist
    fail clocks: 658 of 11977 registers' clocks and edges differ ...
    fail resets: 9 of 11977 registers' resets and sets differ ...
    fail macros: 740 of 750 macro inputs differ ...
    note: 793 registers of the synthesised netlist have no partner
    note: 1064 registers of the final netlist have no partner

The same run passed ``rtl`` on the same final netlist (13,342 of 13,342
registers, clocks, resets and macro inputs equal to the 1.1 RTL) and gate
simulation on both netlists, so the ECO netlist was not suspected first.

Register names
--------------

Registers were listed by instance in three netlists: release 1.0's
synthesis, release 1.1's synthesis (``files.synth``), and the ECO's final
netlist. The 1.1 synthesis holds every one of release 1.0's 12,815
registers under the same name, plus the 59 of the holdoff
(``u_core_regs.reg_holdoff``, ``u_trigger_out.holding``,
``holdoff_left_q`` and ``holdoff_count``). The final netlist holds all
12,874 and the 20 scan lockup latches. No register was renamed, merged,
removed or made constant by the 1.1 synthesis in any unit, touched or not.
The first registers without a partner, and a sample from each other unit:

.. list-table::
   :header-rows: 1

   * - register (no partner in ``r17``)
     - 1.0 synthesis
     - 1.1 synthesis
     - ECO final
   * - ``g_interp[0].u_crossing_interp.remainder_1[9]``
     - same name
     - same name
     - same name
   * - ``g_recip[1].u_freq_recip.multiples_1[10]``
     - same name
     - same name
     - same name
   * - ``u_cr_delay.line[10]``, ``u_det_delay.line[56]``
     - same names
     - same names
     - same names
   * - ``u_crossing_detect.time_1[0]``, ``u_crossing_time.cr_slot_interval[13]``
     - same names
     - same names
     - same names
   * - ``u_fit_accum.square_sum16[10]``, ``u_fit_solve.line_origin[5]``
     - same names
     - same names
     - same names
   * - ``u_lane_align.check_data_q[0][24]``, ``u_mem_access.north_data_q[0]``
     - same names
     - same names
     - same names
   * - ``u_trend_log.tr_addr[8]``, ``u_core_regs.reg_template_len_value[5]``
     - same names
     - same names
     - same names

The release patch changes no synthesis setting. Its only flow files are
``flow/eco.mk`` and ``flow/eco.tcl``, the ECO stage after routing, and
``flow/config.mk`` is the same for both releases. The two syntheses differ
in their mapping, since ABC maps the flat design in one piece (for example
5,532 against 5,308 ``XOR2x2_ASAP7_75t_R``), but not in their registers or
clock and reset structure: the clock and reset pins of every register trace
to the same ports and clock gates in both.

What the names do differ in is the numbers that Yosys gives its private
nets and cells (``_001447_``). They are counted afresh in every synthesis,
the holdoff shifts them, and the ECO keeps release 1.0's. The check takes a
register's output net as one of its names, so the same number names other
registers in the two netlists:

.. list-table::
   :header-rows: 1

   * - output net
     - 1.0 synthesis
     - 1.1 synthesis
     - ECO final
   * - ``_001447_``
     - ``divisor_1[0]``
     - ``divisor_1[2]``
     - ``divisor_1[0]``
   * - ``_001455_``
     - ``divisor_1[8]``
     - ``remainder_1[9]``
     - ``divisor_1[8]``
   * - ``_001457_``
     - ``remainder_1[9]``
     - ``divisor_2[1]``
     - ``remainder_1[9]``

(all in ``g_interp[0].u_crossing_interp``; ``divisor_1[0]`` is the first
register that ``r17`` lists as differing.)

Experiments
-----------

Each run below is the sign-off command with ``--only equiv`` on a pair of
netlists. To keep them short, the SRAMs were cut out of both netlists and
their pins made ports (by diagnostic scripts that are not
committed); the last row is the real database.

.. list-table::
   :header-rows: 1

   * - synthesised netlist
     - final netlist
     - result
     - time
   * - 1.1 synthesis
     - ECO final
     - 9,437 of 12,052 differ, 658 clocks, 9 resets, 793 and 1,064 without
       partner: ``r17`` exactly
     - 5.4 min
   * - 1.0 synthesis
     - ECO final
     - 87 differ, all behind the holdoff (``trig_valid``, ``trig_word``),
       clocks and resets pass
     - 5.4 min
   * - 1.1 synthesis
     - release 1.0 final
     - 9,434 of 12,049 differ, 658 clocks, 9 resets: the failure follows
       the 1.1 synthesis
     - 5.8 min
   * - 1.1 synthesis, generated names prefixed
     - ECO final
     - 12 of 12,778 differ, 61 without partner, 1 undecided; clocks and
       resets pass
     - 6.5 min
   * - 1.1 synthesis, every net but the ports renamed
     - ECO final
     - 51 of 4,933 differ, 7,978 without partner: the check needs the
       RTL's net names
     - 10.6 min
   * - as the fourth row, ``patience = 40``, or another prefix
     - ECO final
     - the same 12 and 61
     - 7.3, 6.8 min
   * - 1.1 synthesis, generated names prefixed
     - ECO database (``--only equiv``)
     - 12 of 12,778 differ, 61 without partner, clocks, resets and all 750
       macro inputs pass
     - 6.9 min

We also compared the two netlists without the command. Each register,
latch, clock gate and SRAM was cut into an input (its output) and outputs
(its data pins), registers matched by instance name, and the miter of the
two combinational netlists was proved with ABC (``&fraig -x -C 1000``). All
13,614 compared points are equal: every register's next state, every clock
gate's enable, every SRAM input and every output. One point, the next state
of ``u_fit_accum.slot_product15[0][24]``, took a separate SAT call (4
conflicts). The same miter with two different registers paired was found
different at once. This is a diagnosis only, not a check of the project.

Cause and fix
-------------

The cause is the generated names of the 1.1 synthesis, which coincide with
release 1.0's and mean other signals. ``files.synth`` is now the flow's
own 1.1 synthesis (``1_2_yosys_plain.v``, the flow's settings) with every
generated name given the prefix ``syn11_`` by ``eco/synth_names.py``,
which ``make eco11`` runs. Nothing else in the netlist changes, and the
patch is still taken from the same synthesis.

What is left
------------

With the fix, 12 registers still differ
(``g_recip[0].u_freq_recip.quotient_2[9:11]`` and ``quotient_3[6:8]``,
``g_residual[0].u_fit_residual.edge_z[0:5]``) and 61 registers of
``g_recip[0].u_freq_recip`` have no partner (``quotient_4[3:5]``,
``remainder_1``, ``remainder_2``, ``remainder_3`` and ``remainder_4`` bits),
although their names and next states match as above. ``g_recip[1]`` passes.
The cause was not found. It is the same at ``patience = 40`` and with
another prefix, so it is no time-out and no ordering of names.

What the remaining failure depends on was narrowed with the ECO's final
netlist changed for diagnosis only (SRAMs cut as before, the prefixed 1.1
synthesis as the synthesised netlist):

.. list-table::
   :header-rows: 1

   * - final netlist
     - result
     - time
   * - scan flops' ``SI`` pins tied to 0 (``scan_en`` is held at 0 anyway)
     - PASS, 12,832 registers
     - 1.0 min
   * - ``SI`` tied to 0 except on the 466 flops of ``g_recip[0]``
     - PASS
     - 6.1 min
   * - ``SI`` tied to 0 only on the flops of ``g_recip[0]``
     - PASS
     - 7.6 min
   * - ``SI`` tied to 0 except on ``g_recip[0]`` and the 38 flops whose
       ``SI`` it drives
     - PASS
     - 6.1 min
   * - ``SI`` kept on one of the four chains through ``g_recip[0]`` (2, 3, 4
       or 5), tied to 0 elsewhere
     - PASS in each of the four
     - 1.3 to 7.2 min
   * - ``SI`` kept on two of them (2 and 3, or 4 and 5), or on all four
     - FAIL, the same 12 registers and 61 without a partner
     - 4.7 to 6.3 min
   * - unchanged, an output port added in both netlists on every register
     - PASS, 12,827 registers
     - 1.5 min

So with ``scan_en`` held at 0, where the scan chains run still decides the
outcome, although a scan flop's ``SI`` has no effect on its next state
then. The chains are stitched by location, and those through
``g_recip[0]`` pass to and from ``g_interp[1]``, ``g_recip[1]`` and
``u_cr_delay``. Release 1.0 passes with the same chains, and its final
netlist keeps the structure of its synthesis.

It did not appear in any smaller case. Sub-netlists cut from the two
netlists (the named registers and their next-state cones, other registers'
outputs as ports, one clock) all passed: ``g_interp[0]`` (101 registers),
``g_recip[0]`` (466, also with its 387 scan links kept and only the
frequency observed), ``g_recip`` with ``u_crossing_time`` (654), the seven
units from detection to the reciprocal (2,477), and every unit but the
lane receivers and the ring node (8,882, apart from four reset
synchronizers whose reset pins the cut leaves open). The pair of final
netlists above that differ only in their ``SI`` pins shows a verdict that
hangs on wiring which ``scan_en`` = 0 leaves without effect, but the
smallest failing case is still the whole design. So ``equiv`` is not
listed as a fault of the command, and it fails.
