# ECO on the routed database: slew and the last setup and hold misses, repaired
# in place against extracted parasitics and routed incrementally. Runs under
# the flow's `make run` in the eco variant's folder, from 6_final.odb, and
# writes 6_1_fill.odb for the flow's final report and stream.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# parasitics of the routed wires; one set of RC rules serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_0_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_0_eco.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# placement before the repair, to find the nets that change
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# scan_mode is held at 0 by case analysis, which hides its net from
# repair_design; sign-off still judges that net's slew, so the case is lifted
# for the design repair only.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# wires of every net on a new, resized or moved cell are routed again
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [dict size $changed] nets routed again"

# Nothing to repair: the routed database stands, and eco.mk takes the flow's
# final files as they are.
if { [dict size $changed] == 0 } {
  set marker [open $::env(RESULTS_DIR)/6_0_eco_unchanged w]
  puts $marker "no cell added, resized or moved"
  close $marker
  exit 0
}

global_route -end_incremental
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt

# rerouted nets can break the antenna rule again
if { [repair_antennas] } {
  detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
