Hand-off views
==============

The top level takes ``rupert_trg`` as a hard macro. ``make handoff`` writes
its views from the routed database (``$(FLOW_BUILD)/results/6_final.odb``,
``build/flow`` by default) into ``build/handoff/`` and then reads every view
back once with the tool the top level uses for it. Nothing in that folder is
committed. The target fails if a view is missing, if a tool can't read it, or
if a read-back finds less than it expects.

Every step runs pinned to ``HANDOFF_CPU`` (14 by default) with one thread, and
``HANDOFF_JOBS=2`` runs two steps at a time. Logs are kept in
``build/handoff/logs/``, one per step, and each step ends on a
``HANDOFF PASS`` or ``HANDOFF FAIL`` line.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - view
     - written by
     - read back with
   * - ``rupert_trg.gds``
     - layout
     - copy of the flow's ``6_final.gds``
     - KLayout (Python module)
   * - ``rupert_trg.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``
     - OpenROAD ``read_lef``, over the platform's tech LEF
   * - ``rupert_trg_func_ss.lib``, ``_func_tt.lib``, ``_func_ff.lib``, ``_shift_ss.lib``
     - timing models
     - ``write_timing_model``, one session each
     - OpenSTA ``read_liberty``, one session each
   * - ``rupert_trg.v``
     - timing netlist
     - ``write_verilog`` without fillers, decaps and taps
     - OpenSTA ``read_verilog``, ``link_design``
   * - ``rupert_trg_pwr.v``
     - netlist with power pins
     - ``write_verilog -include_pwr_gnd``, every instance
     - OpenSTA ``read_verilog``, ``link_design``
   * - ``rupert_trg_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics
     - OpenRCX, one extraction
     - OpenSTA ``read_spef`` on the linked netlist
   * - ``rupert_trg_func.sdc``, ``rupert_trg_shift.sdc``
     - constraints
     - ``write_sdc`` after reading ``constraints/func.sdc`` or ``shift.sdc``
     - OpenSTA ``read_sdc`` on the linked netlist

GDS and abstract
----------------

The GDS must hold exactly one top cell, ``rupert_trg``, whose bounding box is
the die (222.048 x 160.920 um, the core plus its 2.16 um margin from
``flow/config.mk``), with shapes on every signal routing layer, M2 to M7.

The abstract blocks each layer that the block uses over the whole outline,
M1 to M9 and the implant layers too, as ORFS does for its own macros, so
the top level never routes across the block. It carries the 422 signal pins
on M4 and M5 at the edges, and the power pins ``VDD`` and ``VSS``, each as
its ten M9 straps of the grid. The read-back compares the macro's size with
the die, its signal pins with the block's ports one for one, and requires
both power pins on M9 alone and an obstruction on each of M1 to M9.

Timing models
-------------

Each model is written in a session with one corner loaded: the routed
database, the NLDM Liberty of that corner (L, R and SL cells) with the
SRAM's typical view, the OpenRCX parasitics and the mode's constraints with
propagated clocks. With several corners in one session, the fast model would
get the slow clock-to-output delays, and hold at the top level would look
better than it is.

The constraints come through ``constraints/views.sdc``, which reads
``func.sdc`` or ``shift.sdc`` (``VIEW_MODE``) with ``set_driving_cell``
skipped. ``write_timing_model`` adds the port's drive into every arc from
that port, and at ``core_clk`` the BUFx2 drives the whole clock tree, so a
model written with the drive would carry it into every clock-to-output arc.
The top level drives the ports with its own cells. ``scan_en`` is held by
case analysis as at sign-off. In shift it selects SI at every flop, so the
lane data and most other inputs have no check there, and the shift model has
146 arc sets against 784 in func.

The clock pins carry the insertion delay of the tree
(``min_clock_tree_path`` and ``max_clock_tree_path``), so the top level must
not add it again. The read-back requires the cell ``rupert_trg`` with every
signal port as a pin, the six clocks as clock pins and a clock-to-output arc
from ``core_clk`` to ``trig_word[0]``.

Netlists, parasitics and constraints
------------------------------------

ASAP7 has one extraction rule set in this flow, so there is one extraction
and the SS, TT and FF SPEF files are copies of it under the corner's
name. They differ from each other in nothing but the file name. A top-level
run at TT or FF gets the cell delays of that corner with the wire RC of the
one extraction.

The SDC files are written with ``write_sdc`` from a session at SS that read
the committed constraints as sign-off does, with ``scan_en`` held by case
analysis, so the procs, the crossings file and the port budgets are resolved.
Each port budget refers to the register nearest the mean clock arrival, and
that register is picked at SS. The files keep the committed port drive
(BUFx2) and load (4 fF), which the top level replaces with its own.

The SS, TT and FF read-backs each link the timing netlist to the corner's
Liberty and read that corner's SPEF with the func SDC. A fourth reads the SS
SPEF with the shift SDC. Every net with a driver must be
annotated. The only drivers left without parasitics are the outputs of the
1,000 dummy loads of the clock tree, which drive no net. At SS the worst setup
and hold slack from the views must come out within 0.05 ps of those in the
session that wrote the SDC from the database.

The netlist with power pins keeps every instance for LVS and power-aware
simulation. In OpenSTA the fillers, decaps and taps become black boxes
(no Liberty), and ``VDD`` and ``VSS`` of the ten SRAMs are reported as ports
not found, because the SRAM's Liberty has no power pins. The read-back
accepts black boxes only for masters without a signal pin.

Results on r23 (release 1.2)
----------------------------

``make handoff HANDOFF_CPU=14 HANDOFF_JOBS=1`` on release 1.2's database
(``build/flow_eco12``, the release run ``r23``, commit ``b4d68e0``) passed
all 18 steps in 18 min 45 s on one core, beside the run's own sign-off on
the others. These are the views a top level takes for release 1.2; release
1.0's are those of ``r11`` below.

.. list-table::
   :header-rows: 1

   * - read-back
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - func, SS
     - 8.82
     - 20.36
   * - func, TT
     - 102.14
     - 16.25
   * - func, FF
     - 150.14
     - 6.18
   * - shift, SS
     - 409.45
     - 18.06

The func figures at SS and FF equal those of sign-off (+8.8 ps of setup at
SS, +6.2 ps of hold at FF). The sizes are within 3% of release 1.0's: GDS
113.1 MB, LEF 67 kB, timing models 268 kB each in func and 113 kB in shift,
timing netlist 10.8 MB, netlist with power pins 20.8 MB, each SPEF 134 MB.

Results on r11
--------------

``make handoff HANDOFF_CPU=0-7 HANDOFF_JOBS=8`` on the release run's database
(``build/flow_eco``, run ``r11``, commit ``b05e2d5``) passed all 18 steps in
2 min 4 s. The longest steps were the models (56 to 65 s each) and the SDC
sessions (48 and 53 s). An earlier run on ``r07`` at two jobs on a slower
machine took 13 min 6 s.

.. list-table::
   :header-rows: 1

   * - read-back
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - func, SS
     - 7.50
     - 20.06
   * - func, TT
     - 102.13
     - 14.17
   * - func, FF
     - 150.14
     - 6.20
   * - shift, SS
     - 409.45
     - 17.19

The func figures at SS and FF equal those of sign-off (+7.5 and +6.2 ps).
The TT figures use port budgets referred to the registers picked at SS, so
they can differ slightly from a sign-off run at that corner (sign-off: hold
+12.3 ps at TT). In shift, sign-off reports setup +20.5 ps and hold +20.1 ps
at SS; the read-back of the flat shift SDC gives other worst paths, and the
reason for the difference was not examined.

.. list-table::
   :header-rows: 1

   * - view
     - size
   * - GDS
     - 117.5 MB
   * - LEF
     - 68 kB
   * - timing models
     - 274 kB each in func, 116 kB in shift
   * - timing netlist
     - 11.3 MB
   * - netlist with power pins
     - 21.8 MB
   * - SPEF
     - 139.1 MB each
   * - SDC
     - 671 kB (func), 652 kB (shift)

``make handoff-fails`` feeds the read-back a model cut in half, an abstract
without its power pins, an SPEF without its first net and a func SDC with a
port the block lacks, and passes only if each is rejected for that reason.
``read_sdc`` takes an unknown object for a warning, so the read-back fails
on any line that ``read_sdc`` prints.

Not done
--------

* No DRC or LVS of the GDS, and no check of the abstract's pin shapes
  against the GDS.
* No corner-specific extraction (see above).
* The models are not compared with a flat top-level run of the netlist,
  SPEF and SDC.
* No CDL netlist, no power or noise views, and no model at the FF corner in
  shift.
