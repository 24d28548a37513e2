# ECO on the routed database: slew and the last setup and hold misses, repaired
# in place against extracted parasitics and routed incrementally. Runs under
# the flow's `make run` in the eco variant's folder, from 6_final.odb, and
# writes 6_1_fill.odb for the flow's final report and stream.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/fastroute.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# parasitics of the routed wires; one set of RC rules serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_0_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_0_eco.spef
proc eco_slack_report { when } {
  foreach corner {slow fast} {
    utl::report "ECO $when: $corner setup WNS [format %.1f [sta::worst_slack -corner $corner -max]] TNS [format %.1f [sta::total_negative_slack -corner $corner -max]]"
    utl::report "ECO $when: $corner hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] TNS [format %.1f [sta::total_negative_slack -corner $corner -min]]"
  }
}
eco_slack_report before
report_check_types -max_slew -violators
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1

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

# Only new and resized cells may move: every other cell is locked while the
# detailed placer makes room, then given back its own status.
set held [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } { continue }
  if { [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } { continue }
  set status [$inst getPlacementStatus]
  if { $status eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_slack_report "after repair, placement parasitics on new wires"

# what the repair changed
set resized 0
set moved 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
    continue
  }
  lassign [dict get $before $name] master location
  if { $master ne [[$inst getMaster] getName] } { incr resized }
  if { $location ne [$inst getLocation] } { incr moved }
}
set removed 0
dict for {name info} $before {
  if { [$block findInst $name] == "NULL" } { incr removed }
}
utl::report "ECO: $added cells added, $resized resized, $moved moved, $removed removed"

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

# slack on the routed, extracted result
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_1_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_1_eco.spef
eco_slack_report "after routing, extracted"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
