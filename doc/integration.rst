Rupert-TRG integration notes
============================

``rupert_trg`` is the trigger of one acquisition channel, so the ASIC carries
four of them. Each takes the four ADC lanes of its channel on their own
recovered clocks, aligns them into 16 samples per core cycle, fits the chirp
segments it finds and compares them with a stored template, and sends a
trigger word east to the acquisition memory. It is a flat hard block in ASAP7
with ten ``fakeram_256x64`` SRAMs and about 90,000 standard cells (90,521 in
release 1.2's release run ``r23``, 90,079 in release 1.0's ``r11``). The top level gets the GDS, the netlist, the constraints of
both modes (``constraints/func.sdc`` and ``constraints/shift.sdc``) and the
pin order. These notes give what the block needs from the level above it.

.. list-table::
   :header-rows: 1

   * - outline
     - width x height (um)
   * - die
     - 222.048 x 160.920
   * - core, 2.16 um inside the die on every side
     - 217.728 x 156.600

Lanes enter on the west edge (lane 0 at the north end), the trigger word
leaves from the middle of the east edge, and the clocks, resets, ring and
scan pins are on the north edge. The south edge has no signal pins. Every pin
with its edge, layer and position is listed in
`Rupert-TRG pin order <pin_order.rst>`_, which ``make pin-order`` generates
from the routed database.

Clocks
------

All six clocks are asynchronous to one another in functional mode. The lane
clocks must still be frequency-locked to half of ``core_clk`` on average,
which holds when the ADC, the lane PHYs and the timebase synthesizer share
one reference. The elastic buffers absorb phase wander of at least ±1.5 ns
after alignment (Rupert-TRG design specification, Lanes and alignment,
Elastic buffer budget), but not a lasting frequency offset.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
     - pin
   * - ``core_clk``
     - timebase synthesizer
     - 1.125 GHz (888.9 ps)
     - 100 MHz from the tester
     - north
   * - ``rx_clk0`` to ``rx_clk3``
     - lane PHYs, recovered from the lanes
     - 562.5 MHz (1,777.8 ps)
     - 100 MHz from the tester
     - west, in the middle of each lane's group
   * - ``ring_clk``
     - register ring
     - 100 MHz
     - 100 MHz from the tester
     - north, with the ring pins

In ``shift`` every clock pin runs at 100 MHz from the tester, and the top
must bring all six in phase. A scan chain crosses between clocks only through
a lockup latch, so a skew between clock pins that stays well below half the
10 ns period does no harm.

Each clock pin feeds the block's own tree, so the top sees it as a single sink
whose insertion delay it must balance against. The port budgets below count
from the mean clock arrival at the block's port registers. A top-level
register that launches into the block, or captures from it, therefore has to
be clocked as late as those registers are, and the block pin must be reached
earlier by the block's insertion delay. The figures are from
``make check-clock-tree`` with OpenRCX extraction at SS.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS, ``r07``
     - insertion at SS, release run ``r11``
   * - ``core_clk``
     - 340.0 to 389.1 ps over 9,973 sinks (target 350 ps, missed)
     - 259.2 to 323.1 ps, skew 63.9 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - worst of each domain between 185.9 and 198.9 ps
     - 193.2 to 196.2 ps worst of each, skew 14.9 to 19.1 ps
   * - ``ring_clk``
     - 193.8 ps
     - 192.0 ps, skew 9.9 ps

The ``core_clk`` tree of ``r07`` was built with the stock tree settings.
Run ``r08`` designed a shorter tree (a BUFx16f at the pin and seven levels)
but stopped at global route, and the pin script has since moved ``core_clk``
to the middle of the north SRAM channel nearest the core centre. Both change
the figure above and the pin position, so the release run's figure and pin
order must be taken, not those of ``r07``. ``r11`` repeats ``r09``'s tree
exactly (same flow, same figures).

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop reset synchronizer in every domain that they reach. The SRAMs keep
their contents through either reset.

.. list-table::
   :header-rows: 1

   * - pin
     - domains
     - low for at least
   * - ``core_rst_n``
     - ``core_clk``, and the write side of every lane on its ``rx_clkn``
     - 30 ns (three ``ring_clk`` periods)
   * - ``ring_rst_n``
     - ``ring_clk``
     - 10 ns (one ``ring_clk`` period)

The core reset is the longer one because the ring node samples the core's
reset state through its own synchronizer on ``ring_clk``. A shorter pulse can
fall between two ring clock edges unseen, and a transfer that it met would
then end with 0x8 instead of 0x9 (Rupert-TRG design specification, Resets,
Minimum lengths). Either reset may be given alone. A core reset leaves the
ring running, and the node answers every transfer with error (opcode 0x9)
until it sees the core out of reset, up to two ``ring_clk`` cycles after the
core's synchronizer releases it. The core then waits 40 core cycles before
it serves a request (Register ring, Resets against transfers). A ring reset
leaves the core running. In ``func`` the reset pins are timed only to their
synchronizers (700 ps at most) and have no hold relation to any clock. In
``shift``, ``scan_mode`` passes them straight to the logic, so the tester must
hold both high through shift and capture and change them only while the
clocks are stopped (Scan, below). The shift constraints state this as case
analysis (both pins at 1), so neither pin has a timing path in that mode. The lane write resets still
follow ``lanen_lock`` in ``shift``, and their synchronizer flops are timed
against the lane pins' shift budget.

Port budgets
------------

Budgets are the input and output delays of the constraints, counted from the
mean arrival of the named clock at the block's port registers. Every input is
timed with a ``BUFx2_ASAP7_75t_R`` driving its pin and every output with a
load of 4 fF, in both modes. The top must drive each input from a BUFx2 or a
stronger cell close to the pin.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - ports
     - clock
     - direction
     - delay, min to max (ps)
   * - ``lanen_data[79:0]``, ``lanen_marker``, ``lanen_lock``
     - ``rx_clkn``
     - in
     - 150 to 700
   * - ``timebase_sync``
     - ``core_clk``
     - in
     - 0 to 320
   * - ``trig_valid``, ``trig_word[31:0]``
     - ``core_clk``
     - out
     - 0 to 450
   * - ``ring_in_data[15:0]``, ``ring_in_valid``
     - ``ring_clk``
     - in
     - 0 to 4,500
   * - ``ring_out_data[15:0]``, ``ring_out_valid``
     - ``ring_clk``
     - out
     - 0 to 4,500
   * - ``scan_in[7:0]``
     - ``core_clk``
     - in
     - 0 to 300
   * - ``scan_out[7:0]``
     - ``core_clk``
     - out
     - 0 to 300
   * - ``scan_en``, ``scan_mode``
     - none
     - in
     - held at 0

``lanen_lock`` is an asynchronous level to the logic but keeps the lane's
budget at the pin. The scan ports are ``core_clk`` ports in both modes (see
Scan).

In ``shift`` each port group has 4 ns of the 10 ns cycle for its latest
change. The earliest change depends on what drives the group while the chains
shift.

.. list-table:: Shift mode (``shift``)
   :header-rows: 1

   * - ports
     - clock
     - direction
     - delay, min to max (ps)
     - driven or strobed by
   * - lane pins
     - ``rx_clkn``
     - in
     - 150 to 4,000
     - the ASIC's ADC interface, whose flops shift on the same tester clock
       or are held still
   * - ``scan_in[7:0]``, ``timebase_sync``
     - ``core_clk``
     - in
     - 0 to 4,000
     - the tester
   * - ``scan_out[7:0]``, ``trig_valid``, ``trig_word[31:0]``
     - ``core_clk``
     - out
     - 0 to 4,000
     - the tester
   * - ``ring_in_data[15:0]``, ``ring_in_valid``
     - ``ring_clk``
     - in
     - 0 to 4,000
     - the ring neighbour, on the same tester clock
   * - ``ring_out_data[15:0]``, ``ring_out_valid``
     - ``ring_clk``
     - out
     - 0 to 4,000
     - the ring neighbour, on the same tester clock
   * - ``scan_en``, ``scan_mode``
     - none
     - in
     - held at 1
     - the tester
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - in
     - held at 1 (inactive) through shift and capture
     - the tester

The trigger word goes to the acquisition memory, which sits far from the
block. Inside the block ``trig_*`` are timed against the 4 fF load and the
450 ps output budget, so the top has to place a repeater next to each east pin
and keep the load that the pin sees at 4 fF or less. The wire from there to
the acquisition memory, its repeaters and the setup of the capturing flop
must fit in the 450 ps at SS, with that flop's ``core_clk`` balanced against
the block's trigger registers.

Power
-----

``VDD`` and ``VSS`` are the block's M9 straps, ten of each, 1.6 um wide at a
pitch of 21.6 um. They run the full height of the die and reach the north
and south edges. Their positions are in the pin order. Inside the block the
grid has rails on M1 and M2, a mesh on M5 and M6 and straps on M7, M8 and M9.

The static drop is judged at SS against 3% of 0.63 V (18.9 mV) on each rail,
with each SRAM taken at 3 mW. In a hierarchy the drops of the levels add, so
the block's own drop, measured with the M9 straps as the supply, leaves the
rest of the 3% to the levels above. The block's figure takes each M9 strap as
ideal over its whole length, so the drop along the straps themselves, for
example on a strap fed only at its ends, falls in the top's share.

.. list-table::
   :header-rows: 1

   * - figure at SS (release run ``r11``, commit ``b05e2d5``)
     - value
   * - block power (estimate)
     - 63.6 mW, about 101 mA at 0.63 V, of which 49.2 mW in the SRAMs
   * - worst static drop in the block (estimate)
     - VDD 11.2 mV (1.77%), VSS 10.7 mV (1.70%), both at ``u_template_ram3``
       in the north-east corner
   * - left to the levels above
     - 7.7 mV (1.23%) on VDD, 8.2 mV (1.30%) on VSS

The figures come from the sign-off command's ``power`` and ``ir`` checks with
the workload run's activity (100% of 312,475 pins annotated). They are
estimates, because the SRAM has a typical timing and power view only, taken
at 3 mW each for the drop.

Scan
----

The block has eight scan chains, from ``scan_in[c]`` to ``scan_out[c]``. Every
flop except those of the reset synchronizers is a scan flop with SE on
``scan_en``. The shift constraints hold ``scan_en`` = 1, ``scan_mode`` = 1,
``core_rst_n`` = 1 and ``ring_rst_n`` = 1 by case analysis. This selects SI at
every flop, opens every clock gate, bypasses the reset synchronizers and keeps
every synchronous reset inactive while the chains shift. Both reset pins must
stay high through shift and capture, and the tester changes them only while
the clocks are stopped, because no delivered constraint times them with
``scan_mode`` = 1. The capture cycle's paths are then those of ``func``, where
they are timed.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 8, ``scan_in[0:7]`` to ``scan_out[0:7]``, each port through its own
       buffer
   * - length
     - 1,592 to 1,594 flops (``r11``, ``make scan-flush``)
   * - first and last flop
     - ``core_clk`` in every chain
   * - clock order along a chain
     - half of the chain's ``core_clk`` flops, then its share of the other
       clocks in the order ``rx_clk0``, ``rx_clk1``, ``rx_clk2``, ``rx_clk3``,
       ``ring_clk``, then the other half of its ``core_clk`` flops
   * - clock change
     - a DLLx1 lockup latch, clocked by the launching flop's clock
   * - polarity
     - every stage inverts, because SDFH (and SDFL) has only QN

Each chain takes a consecutive slice of the other clocks' flops, so it holds
one or two of those clocks and not all five. Falling-edge flops come first
within a clock. The lockup latches and the port buffers do not invert, so a
chain of odd length returns the pattern inverted and one of even length
returns it as shifted in. ``make scan-flush`` traces the length and inversion
of every chain from the netlist.

Instances on the ASIC
---------------------

There are four instances, one per acquisition channel. Only R0 and MX keep
the lanes on the west and the trigger word on the east.

.. list-table::
   :header-rows: 1

   * - orientation
     - lanes
     - trigger word
     - clock, reset, ring and scan pins
     - usable
   * - R0
     - west, lane 0 at the north end
     - east
     - north
     - yes
   * - MX
     - west, lane 0 at the south end
     - east, bit order reversed
     - south
     - yes
   * - MY, R180
     - east
     - west
     - north (MY) or south (R180)
     - no

MX mirrors the block about its horizontal axis. The north pins move to the
south edge at the same x positions, and a west or east pin at y moves to
160.920 - y. The M9 straps keep their x positions in both orientations. For
example, an MX instance placed directly north of an R0 one puts the two rows
of ring and scan pins face to face across the channel between them, which
keeps the ring hop between the two short.

Keep-outs
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - inside the block
     - the top over the block
   * - M1 to M7
     - signals, rails on M1 and M2, mesh on M5 and M6, straps on M7
     - nothing
   * - M8
     - horizontal VDD and VSS straps, 1.6 um wide and 1.6 um apart, a pair
       every 21.6 um
     - signals only in the 16.8 um between strap pairs
   * - M9
     - vertical VDD and VSS straps, which are the power pins
     - its supply connected to the pins, and signals only between the strap
       pairs

Extraction and sign-off saw nothing above M7 but the block's own grid. Any
top-level wire over the block adds coupling that the block's timing does not
include, so we ask that long or fast nets go around it. We also ask for a
placement halo of 2 um around the block, the same as the block keeps around
its own SRAMs, so that the top's rows end clear of the block edge and every
pin can be reached on its own layer. The west edge carries 332 pins on M4 at
a pitch of 0.384 um, so the lane buses should arrive on M4 straight from the
west.

Changes since release 1.0
-------------------------

Release 1.2 is release 1.1's trigger holdoff with two repairs in the
register interface, made as one ECO on release 1.0's routed database. The
sign-off's ``frozen`` check found the ports, the pin shapes and layers, the
pin order, the outline and the placement of every release 1.0 cell but the
three that the patch removes unchanged (``r23``), so the LEF abstract, the
pin order and the floorplan of these notes hold for both releases. The
constraints of both modes are the same files; what they require of the
tester is in Scan, below.

What changes for the top:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.2 (``r23``)
   * - ring registers
     - as in Registers of the specification
     - ``HOLDOFF_LO``, ``HOLDOFF_HI`` and ``HOLDOFF_COUNT`` added, and
       ``STATUS`` bit 10 shows a running holdoff
   * - ``TEMPLATE_LEN`` write above 1,024
     - bits 15:11 are dropped before the limit (2,051 is taken as 3)
     - taken as 1,024 and read back as 1,024
   * - ring transfers after a core reset
     - the core may serve a transfer that the node answers with 0x9
     - the core serves nothing for 40 core cycles after its reset, so a
       transfer answered 0x9 is not done after it (Register ring, Resets
       against transfers)
   * - trigger word
     - every fire that passes the compare issues a trigger
     - a fire during a programmed holdoff issues none and is counted in
       ``HOLDOFF_COUNT``; with a holdoff of 0 the behaviour is release 1.0's
   * - trigger latency
     - 30 core cycles
     - 30 core cycles
   * - setup at SS, ``func`` and ``shift``
     - +7.5 ps, +20.5 ps
     - +8.8 ps, +14.3 ps
   * - hold at FF
     - +6.2 ps
     - +6.2 ps
   * - block power at SS (estimate)
     - 63.60 mW
     - 63.69 mW
   * - static drop, VDD and VSS
     - 1.77%, 1.70%
     - 1.77%, 1.70%
   * - placed cells
     - 90,079
     - 90,521
   * - clock insertion at SS, ``core_clk``
     - 259.2 to 323.1 ps, skew 63.9 ps
     - 259.5 to 323.7 ps, skew 64.3 ps
   * - clock insertion at SS, ``rx_clk0`` to ``rx_clk3``, ``ring_clk``
     - 193.2 to 196.2 ps worst of each lane clock; ``ring_clk`` 192.0 ps
     - 193.2 to 196.2 ps worst of each lane clock; ``ring_clk`` 191.8 ps
   * - scan chain length
     - 1,592 to 1,594 flops
     - 1,592 to 1,620 flops (the 65 new flops spliced into the chains)

Timing views, netlist, SPEF and GDS change with the patch, so a top that
takes release 1.2 needs its views again. ``make handoff`` wrote them from
``r23``'s database (``build/flow_eco12``) and read each one back:
18 steps pass in ``r23``: GDS, LEF, Liberty at SS, TT and FF in
``func`` and at SS in ``shift``, netlists, SPEF per corner and SDC per mode
(Results on r23 in ``doc/handoff.rst``). The LEF abstract, pin order and
floorplan are unchanged from release 1.0, as ``frozen`` showed.

What was run
------------

Release 1.2's figures in these notes (Changes since release 1.0) come
from its release run ``r23`` (``runs/r23-release-1.2.rst``): a fresh clone
with an empty ``build/``, whose flow and ECO stages ran at commit
``1b1c6b8`` and whose sign-off, project checks and release steps ran at
``b4d68e0`` and ``08e6427``, where no stage input had changed. Every other
figure comes from release 1.0's release run ``r11``
(``runs/r11-release.rst``): ``make signoff`` from a clean checkout, whose
flow stages ran at commit ``2899714`` and whose ECO stage, sign-off and
hand-off ran at commit ``b05e2d5``. Where release 1.2 does not list a
figure, the ECO left it as in release 1.0 or changed it by less than the
figures' last digit.

.. list-table::
   :header-rows: 1

   * - step
     - run
     - result
   * - flow to GDS on the frozen RTL, ECO stage
     - ``r11``; ``r23``
     - 0 router violations; two threshold swaps in place, no new wiring;
       rebuilt the same in ``r23``
   * - release 1.2: ECO on release 1.0's database, repair round
     - ``r23``
     - 1,207 nets routed and a repair round of 21 nets, both to 0 router
       violations
   * - sign-off in both modes
     - ``r11``; ``r23``
     - SIGNOFF PASS, 29 checks pass (``r11``); SIGNOFF PASS, 30 checks
       pass (``r23``); setup +8.8 ps at SS, hold +6.2 ps at FF in ``r23``
   * - project checks on the routed database
     - ``r11``; ``r23``
     - clock skew and insertion, Gray buses at SS and FF, SLVT share,
       utilization, scan flush, four-state reset simulation, lane
       simulation: all pass; ``r23`` also the scan enable tree
   * - hand-off views, each read back
     - ``r11``, ``r23``, ``make handoff``
     - GDS, LEF, Liberty at SS, TT and FF in ``func`` and at SS in ``shift``,
       netlists, SPEF per corner, SDC per mode: 18 steps pass
   * - pin order
     - ``r23`` database, ``make pin-order``
     - 422 signal pins and the M9 straps of both nets, the same as release 1.0's
   * - release bars
     - ``r11``; ``r23``, ``signoff run --release``
     - SIGNOFF PASS, 30 checks pass, nothing open, the record matches
       (``r11``); SIGNOFF PASS, 31 checks pass, nothing open, the record
       matches 18 of 18 (``r23``)

Not run: nothing was run with the block in a top-level context, so there is
no top-level timing, extraction or drop analysis. The sign-off DRC deck ran
on 79 of the die's 391 windows. LVS traced the GDS's metal and vias to the
cells' pins; the kit has no LVS deck, so no device was extracted.
Equivalence was proved with ``scan_en`` = 0 only, and in release 1.2 with
the scan flops' ``SI`` pins at 0 as well. Every figure that involves
the SRAMs (setup and hold on their paths, power and drop) rests on their
typical-only view and is an estimate.
