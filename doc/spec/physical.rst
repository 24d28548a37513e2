Physical design
===============

The block is a rectangle of about 1.4 to 1, built flat in ASAP7 with
OpenROAD-flow-scripts. Data flows from west to east: the lane pins and the
four lane buffers sit on the west edge, the datapath fills the middle, and the
trigger word leaves in the middle of the east edge. The ten SRAMs stand in two
rows along the north and south edges of the east two thirds. The scripts in
``flow/`` find every object by query (SRAMs by their master, synchronizers by
name), and ``scripts/check_floorplan.tcl`` holds the placed database to the
figures in this section.

Core outline
------------

The core was sized once, at RTL freeze, from the frozen netlist's cell area
after scan and the fixed SRAM area:

.. math::

   A_{core} = \frac{A_{cells} + A_{taps} + 10 \cdot 16.72 \cdot 42\ \mu m^2}{0.56},
   \qquad W = \sqrt{1.4\, A_{core}}, \quad H = W / 1.4

With 11,657 um² of cells, 284 um² of taps and 7,022 um² of SRAM, the core
comes to 33,863 um². The width is snapped to the 0.054 um site and the height
to a row count of 4 modulo 8, which puts the core's top edge where the north
SRAMs, flush with it, have their pins on M4 tracks. That gives a core of
217.728 x 156.600 um (4,032 sites by 580 rows). A margin of 8 rows (2.16 um)
on every side holds the pins, so the die is 222.048 x 160.920 um
(35,732 um²).

This outline is fixed in ``flow/config.mk`` (``CORE_WIDTH``,
``CORE_HEIGHT``, ``DIE_MARGIN``). ``flow/floorplan.tcl`` stops if it breaks
the site or row rule and reports the measured areas against it in
``reports/.../2_core_size.txt``, so a synthesis setting can no longer move
the outline. The floorplan check holds the placed database to it and to the
locked die area goal of 35,735 um². Utilization is counted as cells, taps
and SRAMs over the core, and must stay within 56 ± 2% on the placed and the
routed database.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north edge,
all on routing tracks. Each lane takes one quarter of the west edge, lane 0 at
the top, with its clock in the middle of its group so that the local tree of
``rx_clkn`` starts next to the buffer that it clocks. Pins are 8 M4 tracks
(0.384 um) apart, closer if a group of 83 would not fit its quarter.

.. list-table:: Pin order, north to south (west, east) and west to east (north)
   :header-rows: 1
   :widths: 10 60 30

   * - edge
     - order
     - place
   * - west
     - for lane 0, then 1, 2, 3: ``lanen_data[79:40]``, ``lanen_marker``,
       ``rx_clkn``, ``lanen_lock``, ``lanen_data[39:0]``
     - one group centred on each quarter of the core height
   * - east
     - ``trig_valid``, ``trig_word[31:0]``
     - centred on the core's middle
   * - north
     - ``scan_in[0:7]``, ``scan_out[0:7]``, ``scan_en``, ``scan_mode``,
       ``ring_in_data[0:15]``, ``ring_in_valid``, ``ring_out_data[0:15]``,
       ``ring_out_valid``, ``ring_clk``, ``ring_rst_n``, ``timebase_sync``,
       ``core_rst_n``
     - west of the north SRAM row, at most 20 M5 tracks (0.96 um) apart
   * - north
     - ``core_clk``
     - in the middle of the north SRAM channel nearest the core's centre
       (between ``u_log_ram0`` and ``u_template_ram0``, x = 117.95 um)

The ``core_clk`` pin sits over the core's centre because the tree builder
roots the register tree at the centre of its sinks, near the middle of the
core (about x = 113 um, y = 80 um on the placement of run ``r08``). From a
pin at the east end of the west pin group (x = 76.1 um), the trunk ran about
118 um before the first branch; from the channel it runs about 85 um, nearly
straight south.

Power pins are the M9 straps of the grid (see below).

SRAMs, channels and keep-outs
-----------------------------

Each ``fakeram_256x64`` is 16.72 x 42 um with every signal pin on its west
edge (M4). The macros stand in two rows of five, with a 10 um channel to the
west of each one, so that its pins face the channel and the logic beyond it.
The east-most macro of each row is flush with the east core edge, and a row
spans 5 x 16.72 + 4 x 10 = 123.6 um, so it starts about 75 um from the west
core edge, inside the east two thirds for any core wider than 185 um.

.. list-table::
   :header-rows: 1

   * - row
     - west to east
     - orientation
     - edge
   * - north
     - ``u_log_ram0``, ``u_template_ram0`` to ``u_template_ram3``
     - MX (clock and address pins towards the middle)
     - top edge flush with the core
   * - south
     - ``u_log_ram1``, ``u_trend_ram0`` to ``u_trend_ram3``
     - R0
     - bottom edge flush with the core

The template SRAMs sit nearest ``template_compare`` at the east end. The
middle band between the rows is about 141.6 - 2 x 42 = 57.6 um high and holds
the compare and the fit.

Keep-outs:

- Rows are cut 2 um around every SRAM (tap cell halo), so no cell comes
  within 2 um of a macro.
- Each 10 um channel carries a soft placement blockage over the 6 um between
  the halos. Global placement leaves it empty and detailed placement and
  repair put the SRAM input hold buffers there, about five for each of the 74
  inputs (370 buffers, about 27 um² a macro, well inside the 252 um² of a
  channel).

Clocks
------

Every domain has its own tree, built by the tree builder from BUFx16f,
BUFx12 and BUFx8 (LVT) and estimated on M5 wires, then finished by
``flow/cts_post.tcl``. The targets at SS are a skew of 80 ps and an insertion
delay of 350 ps in each domain, counted over register and SRAM clock pins
from the clock port.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - tree
   * - ``core_clk``
     - about 9,960 registers, ten SRAMs, 19 clock gates of the compare and
       registers
     - a BUFx16f next to the north pin drives the roots; leaves of up to 24
       sinks within 60 um; the SRAM clock pins join the nearest leaf that
       drives only registers
   * - ``rx_clk0`` to ``rx_clk3``
     - one lane buffer each: eight entry clock gates of 82 flops, the write
       pointer and the rx reset synchronizer
     - a short local tree next to the lane's pin group
   * - ``ring_clk``
     - the ring node, three clock gates
     - local tree near the ring pins

Three steps follow the tree builder:

- The SRAM clock pins are taken off the net before the tree is built, because
  the builder would give them a macro tree of their own, clocked apart from
  the registers that feed and read them. Afterwards each joins the nearest
  leaf of ``core_clk`` that drives registers and no further buffer. A leaf
  behind a clock gate is never chosen.
- The SDC gives every port a BUFx2 driver. With the tree's first buffers in
  the middle of the core, about 100 um from the ``core_clk`` pin, that
  driver alone took 90 ps at SS, so a BUFx16f is placed at the pin and
  drives the roots.
- The builder balances registers behind a clock gate against the free ones
  of the same clock only roughly. For every gate the mean SS arrival of its
  registers is compared with that of the free registers, and a gate whose
  registers are early by more than about 25 ps gets BUFx2 delay buffers ahead
  of its clock pin, in up to three passes.

The stock clusters of 10 sinks gave nine buffer levels on ``core_clk`` and
about 390 ps of insertion at SS with the pin buffer, 450 ps without it.
Clusters of 24 give seven levels and about 320 ps.

Clock gates are ``clock_gate`` instances (an ICG with its test enable on
``scan_en``), so shift opens every gate.

After the tree, the SDC is read again with the tree built, so that the port
budgets count from the mean clock arrival at the port registers, and timing
is repaired at the slow and fast corners.

Power grid
----------

The grid has rails on M1 and M2 under every row, a mesh of M5 (vertical) and
M6 (horizontal) straps, and straps on M7, M8 and M9. The block's power pins
are the M9 straps, where the top level connects. Signals keep M1 to M7, which
power uses only for its M7 straps (10% of the tracks).

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - static drop (mV)
   * - M1 + M2 rails
     - 0.018 each
     - 0.54
     - 0.3
   * - M5
     - 0.12
     - 5.4
     - 0.4
   * - M6
     - 0.288
     - 5.4
     - 0.6
   * - M7
     - 0.544
     - 10.8
     - 2.7
   * - M8
     - 1.6
     - 21.6
     - 1.8
   * - M9 (pins)
     - 1.6
     - 21.6
     - fed along their length
   * - total
     -
     -
     - about 6 mV, 0.9% of 630 mV

The figures take 100 mW for the block at SS (30 mW in the SRAMs at 3 mW each,
the rest an upper bound for 50,000 cells at 1.125 GHz), spread evenly, which
is 5.7 uA/um² at 0.63 V. A strap of pitch *P* then carries *J P* per um of its
length, and between feed points *L* apart it drops *J P r L²/8*, with *r* the
strap's resistance per um (M1 70, M2 46, M5 19 and M6 12 ohm/um at minimum
width, about 0.4 ohm per square on M7 to M9). For example, an M7 strap carries
5.7 uA/um² x 10.8 um = 62 uA/um, has 0.74 ohm/um, and is fed by M8 every
21.6 um, so it drops 62e-6 x 0.74 x 21.6² / 8 = 2.7 mV. The block's own drop
stays under 1%, which leaves 2% of the 3% to the top level's bumps and
straps. An SRAM at 3 mW draws 4.8 mA over 702 um², about the density of the
logic; its M4 rails join the M5 straps that cross it.

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um,
because the default via arrays break the V6 spacing rule and the GDS wire
check. M8 and M9 get the extraction rules' resistance in the flow, since the
platform gives them none.

The sign-off command measured 65.5 mW for the routed block at SS with the
workload run's activity (49.2 mW of it in the SRAMs at 3 mW each plus their
switching), and a worst static drop of 11.2 mV, 1.77% of 630 mV, with the M9
straps as the feed (run ``r07``). The drop analysis in the flow's final
report, with 258 mW from default switching activity, reads 82 mV in the
middle band; it is not the sign-off figure.

Scan
----

Every flip-flop without an asynchronous reset becomes a scan flop (SDFH, or
SDFL for the few that clock on the falling edge) right after synthesis, with
SE on ``scan_en``. The flops of the reset synchronizers have asynchronous
pins, have no scan twin, and stay off the chains. Register names are kept as
in the RTL.

The scan flops are stitched twice: by location after global placement, so
that placement sees the chains, and again after the clock tree, by clock
arrival. After global placement they are stitched into 8 chains from
``scan_in[c]`` to ``scan_out[c]``, each port through its own buffer. The
flops are ordered by clock (``rx_clk0`` to ``rx_clk3``, ``core_clk``,
``ring_clk``), falling-edge flops first, and then in serpentine bands of
10 um from north to south. Each chain takes an equal share of the
``core_clk`` flops and of the others, and puts the others between two halves
of its ``core_clk`` share, so that every chain starts and ends on
``core_clk`` and the scan ports are ``core_clk`` ports in both modes. Chain
lengths then differ by at most two flops (the target is 5%). A DLLx1 lockup
latch, clocked by the launching flop's clock, sits at every change of clock.
SDFH has only QN, so every stage inverts the shifted data. No chain ends on
the first stage of a synchronizer, and no such stage feeds a lockup latch,
because that stage must drive only the second stage outside shift.

Stitched by location, a shift path often ran from an early leaf of the tree
to a late one, up to 50 ps apart, and hold repair put about 10,000 buffers
on the SI pins (run ``r07``). After the tree, ``flow/scan_restitch.tcl``
therefore takes the SI connections and lockup latches apart and stitches the
chains again: within each clock, leaves are taken in order of their mean
clock arrival, latest first, in steps of 5 ps (``SCAN_ARRIVAL_STEP``), then
the leaves of one step and the flops of one leaf in serpentine order. A
shift path then runs to a flop clocked no later than its own, give or take
one step, and needs a hold buffer only where its clock-to-output falls short
of the hold margin. The shares, the lockup latches and the rules for
synchronizer stages are the same as before. On the tree of run ``r08`` this
cut the SI pins with less than 15 ps of hold slack at FF (before repair)
from 7,585 to 3,701.

In shift (``constraints/shift.sdc``) every clock pin runs at 10 ns from the
tester in phase, ``scan_en`` and ``scan_mode`` are held at 1, and the chains
are timed across clocks through their lockup latches. The functional SDC used
by the flow leaves ``scan_en`` free, so that hold repair also covers the
shift paths; sign-off holds it at 0 in ``func``.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
database with ``flow/config.mk``. It prints every figure and fails on a miss:
utilization 56 ± 2%, aspect 1.4 ± 0.05, the SRAM rows, edges, orientation,
channels, halos and soft blockages, the pin sides and order, the scan chains
(traced from each ``scan_in`` port through the database, all scan flops on
them, lockup latches at every clock change, lengths within 5%) and
``MAX_ROUTING_LAYER`` M7 with signal pins at or below it and power pins on
M9. ``make check-floorplan-fails`` shows it failing on a copy of the
configuration with the wrong top routing layer.
