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

Results on r07
--------------

``make handoff HANDOFF_CPU=13-14 HANDOFF_JOBS=2`` on the r07 database
(``build/flow``) passed twice with the same figures, in 13 min 6 s and, with
another job sharing core 14, in 15 min 55 s. The steps add up to 23.6 and
29.2 min, about what one core would take (not run). Each model and SDC session takes 130
to 310 s. Most of it goes into reading the mode's SDC, where each port budget
retimes the block to find its mean clock arrival, and the rest into reading
the SPEF and writing the model. The layout step with the extraction takes
about 100 s, and each netlist read-back 60 to 160 s, mostly in reading
Liberty and SPEF.

.. list-table::
   :header-rows: 1

   * - read-back
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - func, SS
     - -15.35
     - 10.33
   * - func, TT
     - 102.74
     - 6.74
   * - func, FF
     - 151.09
     - 2.45
   * - shift, SS
     - -4230.15
     - 10.96

The SS figures equal those of the database sessions. The TT and FF figures
use port budgets referred to the registers picked at SS, so they can differ
slightly from a sign-off run at those corners. The shift setup figure is the
path from ``core_rst_n`` (4 ns input budget on ``core_clk`` in shift) to
``u_ring_node.u_core_reset_sync.first_q/D``, bounded to 700 ps by the
crossing ``-from [get_clocks core_clk]`` of the crossings file, which the
clocked port matches as well. It comes from the constraints, and the views
reproduce it.

.. list-table::
   :header-rows: 1

   * - view
     - size
   * - GDS
     - 120.3 MB
   * - LEF
     - 68 kB
   * - timing models
     - 274 kB each in func, 119 kB in shift
   * - timing netlist
     - 11.8 MB
   * - netlist with power pins
     - 22.4 MB
   * - SPEF
     - 142.7 MB each
   * - SDC
     - 670 kB (func), 668 kB (shift)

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
