# ORFS settings for rupert_trg on asap7

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

export DESIGN_NAME = rupert_trg
export DESIGN_NICKNAME = rupert_trg
export PLATFORM = asap7

# sources
RTL_FILES ?= $(PROJECT_ROOT)/rtl/rupert_pkg.sv \
             $(filter-out %/rupert_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# The flow's SDC leaves scan_en free, so that repair also
# sees the shift paths. Sign-off holds it by case analysis in each mode.
export SCAN_ENABLE_FREE = 1

# SRAM macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis, then the scan swap (scan_swap.tcl) on its netlist
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 888.9
export SYNTH_ARGS = -noabc

# The platform's speed script left ripple carry chains (MAJx2) on every wide
# compare and add, 300 to 470 ps short of 888.9 ps before placement (run r03).
# The area script restructures them and met the period at synthesis with
# 10% more cells (run r04).
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0

# The stock adder map (FAx1, HAxp5) is slower at this clock than ABC's own
# structures, so the map is left empty on purpose.
export ADDER_MAP_FILE =

# DONT_USE_CELLS is passed on make's command line by flow.mk, because the
# platform overwrites it; the list there bars DFFHQx4, which has no scan twin.

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0
# Hold is repaired to 15 ps beyond the SDC's 10 ps uncertainty because the
# flow repairs on global-route estimates: in r07 the scan_in[0] port path, timed
# against the tree's mean arrival, came out 13.5 ps worse at sign-off than
# the flow had repaired it (+1.5 ps at FF), and register paths up to 4.2 ps
# worse (ring_clk +10.8 ps).
export HOLD_SLACK_MARGIN = 15
# repair_design works to 80% of the slew and capacitance limits: the routed
# loads came out above the global-route estimate on the SRAM read nets, where
# an AO22x1 reached 358 ps against 320 in r07.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# floorplan: the outline fixed at RTL freeze, pins, SRAM rows, taps, grid.
# The core was sized once from the frozen netlist's cells (11,657 um2), SRAMs
# (7,022 um2) and taps (284 um2) at 56% and 1.4:1 (doc/spec/physical.rst);
# synthesis settings no longer move it. CORE_TARGET_UTILIZATION and
# CORE_TARGET_ASPECT are the targets that the floorplan check holds it to.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export CORE_WIDTH = 217.728
export CORE_HEIGHT = 156.600
export DIE_MARGIN = 2.16
export CORE_TARGET_UTILIZATION = 56
export CORE_TARGET_ASPECT = 1.4
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_CHANNEL = 10.0
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export SCAN_CHAINS = 8
# after the tree, chains follow the leaves' clock arrival in steps of this many ps
export SCAN_ARRIVAL_STEP = 5

# synchronizer names in the flat netlist
export SYNC_FIRST_STAGES ?= *first_q*
export GRAY_SYNC_FIRST_STAGES ?= *g_pointer_sync*first_q*
export GRAY_SYNC_BIT_SUFFIX ?= g_pointer_sync.*$$

# routing: signals stop at M7, the grid goes on to M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree and routing settings live in files of their own, so that a change
# there reruns only those stages (flow/flow.mk hashes each stage's files).
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
