# ECO on the routed database: slew and the last setup and hold misses, repaired
# in place against extracted parasitics and routed incrementally. Runs under
# the flow's `make run` in the eco variant's folder, from 6_final.odb, and
# writes 6_1_fill.odb for the flow's final report and stream.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/fastroute.tcl
set ::wired_block [ord::get_db_block]
source [file join [file dirname [info script]] .. scripts check_wired.tcl]

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# parasitics of the routed wires; one set of RC rules serves both corners.
# The extraction drops the wires' patches, so the routed pass below
# (changes other than swaps in place) writes a database without them: that
# pass is not yet fit for sign-off. Swaps in place are applied to the
# untouched database by flow/eco_apply.tcl.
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
proc inst_nets { inst } {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend names [expr { $net == "NULL" ? "" : [$net getName] }]
  }
  return $names
}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [inst_nets $inst]]
}

remove_fillers
global_route -start_incremental

# scan_mode is held at 0 by case analysis, which hides its net from
# repair_design; sign-off still judges that net's slew, so the case is lifted
# for the design repair only.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
utl::report "ECO after repair_design: [llength [unwired_nets $block]] signal nets without wiring"
repair_timing -setup -setup_margin 5
utl::report "ECO after setup repair: [llength [unwired_nets $block]] signal nets without wiring"
repair_timing -hold -hold_margin 5
utl::report "ECO after hold repair: [llength [unwired_nets $block]] signal nets without wiring"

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
set rewired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
    continue
  }
  lassign [dict get $before $name] master location nets
  if { $master ne [[$inst getMaster] getName] } { incr resized }
  if { $location ne [$inst getLocation] } { incr moved }
  if { $nets ne [inst_nets $inst] } { incr rewired }
}
set removed 0
dict for {name info} $before {
  if { [lindex $info 0] in $::env(FILL_CELLS) } { continue }
  if { [$block findInst $name] == "NULL" } { incr removed }
}
utl::report "ECO: $added cells added, $resized resized, $moved moved, $rewired connected again, $removed removed (fillers not counted)"

# A swap between threshold flavours keeps the cell's outline and pins, so its
# wires stand. Every net on a new or moved cell, or on one resized to another
# footprint, is routed again.
proc same_footprint { old_name master } {
  set old [[ord::get_db] findMaster $old_name]
  if { $old == "NULL" || [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] } {
    return 0
  }
  foreach mterm [$master getMTerms] {
    set old_mterm [$old findMTerm [$mterm getName]]
    if { $old_mterm == "NULL" } { return 0 }
    set box [$mterm getBBox]
    set old_box [$old_mterm getBBox]
    if { [$box xMin] != [$old_box xMin] || [$box yMin] != [$old_box yMin]
         || [$box xMax] != [$old_box xMax] || [$box yMax] != [$old_box yMax] } {
      return 0
    }
  }
  return 1
}

set changed [dict create]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] old_master old_location old_nets
    set in_place [expr { $old_location eq [$inst getLocation] && $old_nets eq [inst_nets $inst] }]
    if { $in_place && $old_master eq [$master getName] } { continue }
    if { $in_place && [same_footprint $old_master $master] } {
      incr swapped
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name info} $before {
  if { [lindex $info 0] in $::env(FILL_CELLS) || [$block findInst $name] != "NULL" } { continue }
  foreach net_name [lindex $info 2] {
    set net [$block findNet $net_name]
    if { $net_name ne "" && $net != "NULL" && ![$net isSpecial] } {
      dict set changed $net_name $net
    }
  }
}
# Only swaps in place: the incremental global route has dropped the wires of
# every net on a swapped cell (r11: the seven nets of its two threshold
# swaps), so the swaps are written out and applied by flow/eco_apply.tcl to
# the routed database as it was, where they keep every wire.
if { $swapped > 0 && [dict size $changed] == 0 && $added == 0 && $removed == 0 } {
  set handle [open $::env(RESULTS_DIR)/6_0_eco_swaps.tcl w]
  puts $handle "# cells to swap in place, written by flow/eco.tcl"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } { continue }
    set old_master [lindex [dict get $before $name] 0]
    set master [[$inst getMaster] getName]
    if { $old_master ne $master } {
      puts $handle [list eco_swap $name $old_master $master]
    }
  }
  close $handle
  utl::report "ECO: $swapped cells swapped in place, applied to the routed database by flow/eco_apply.tcl"
  exit 0
}

# Any other change is made on the untouched routed database by the holdoff
# ECO's stages (eco/repair.tcl, eco/apply_patch.tcl, eco/route_nets.tcl),
# because this session's database has lost its patches in the extraction.
set marker [open $::env(RESULTS_DIR)/6_0_eco_routed_repair w]
puts $marker "$added cells added, $resized resized, $moved moved, $removed removed"
close $marker
utl::report "ECO: the repair adds or moves cells; eco/eco.mk's stages make it"
exit 0

# Any other change is routed: the nets of changed cells, and every net that
# has lost its wiring in the repair.
foreach net [unwired_nets $block] {
  dict set changed [$net getName] $net
}
dict for {name net} $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: $swapped cells swapped in place, [dict size $changed] nets routed again"

# Nothing to repair: the routed database stands, and eco.mk takes the flow's
# final files as they are.
if { $added == 0 && $resized == 0 && $moved == 0 && $rewired == 0 && $removed == 0 } {
  set marker [open $::env(RESULTS_DIR)/6_0_eco_unchanged w]
  puts $marker "no cell added, resized, moved or removed"
  close $marker
  exit 0
}

write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
if { [dict size $changed] > 0 } {
  global_route -end_incremental
  detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt

  # rerouted nets can break the antenna rule again
  if { [repair_antennas] } {
    detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  }
} else {
  utl::report "ECO: no wire changed, detailed routing skipped"
}
check_antennas
if { ![check_wired $block] } {
  utl::error FLW 901 "ECO: signal nets left without wiring"
}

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
