# Timing of the routed ECO database on extracted parasitics, and the repair
# that closes it. The resizer works with the incremental global route open,
# which drops wires (r11), so nothing it changes is kept here: its changes
# are written as a patch (ECO_OUTPUT.json) in the form of the functional one,
# and eco/apply_patch.tcl and eco/route_nets.tcl make them on the routed
# database. With nothing to repair, ECO_OUTPUT.met is written instead.

package require json::write

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output.spef
read_spef -corner slow $output.spef
read_spef -corner fast $output.spef

proc slack_report { when } {
  set figures {}
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    utl::report "ECO $when: $corner setup WNS [format %.1f $setup] TNS [format %.1f [sta::total_negative_slack -corner $corner -max]]"
    utl::report "ECO $when: $corner hold WNS [format %.1f $hold] TNS [format %.1f [sta::total_negative_slack -corner $corner -min]]"
    lappend figures $setup $hold
  }
  return $figures
}
set figures [slack_report "routed, extracted"]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators

set margin $::env(ECO_REPAIR_MARGIN)
set met 1
foreach figure $figures {
  if { $figure < $margin } { set met 0 }
}
if { $met && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 } {
  set handle [open $output.met w]
  puts $handle $figures
  close $handle
  utl::report "ECO: setup and hold met at both corners by $margin ps or more, nothing to repair"
  exit 0
}

# start state
proc pin_nets { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } { continue }
    lappend pins [[$iterm getMTerm] getName] [$net getName]
  }
  return $pins
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [pin_nets $inst]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $margin
repair_timing -hold -hold_margin $margin
slack_report "after repair, global-route parasitics on changed nets"

# the changes as a patch, named as Verilog does
proc verilog_name { name } {
  return [string map {\\[ [ \\] ]} $name]
}
set fill_masters $::env(FILL_CELLS)
set add_nets {}
foreach net [$block getNets] {
  if { ![dict exists $nets_before [$net getName]] } {
    lappend add_nets [json::write string [verilog_name [$net getName]]]
  }
}
set add_cells {}
set resize {}
set reconnect {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $before $name] } {
    set pins {}
    foreach {pin net} [pin_nets $inst] {
      lappend pins $pin [json::write string [verilog_name $net]]
    }
    lassign [$inst getLocation] x y
    lappend add_cells [json::write object name [json::write string [verilog_name $name]] master [json::write string [verilog_name $master]] \
      location [json::write array $x $y] pins [json::write object {*}$pins]]
    continue
  }
  lassign [dict get $before $name] old_master old_pins
  if { $master ne $old_master } {
    lappend resize [json::write object inst [json::write string [verilog_name $name]] \
      old_master [json::write string [verilog_name $old_master]] master [json::write string [verilog_name $master]]]
  }
  set now [pin_nets $inst]
  foreach {pin net} $now {
    set old_net [expr { [dict exists $old_pins $pin] ? [dict get $old_pins $pin] : "" }]
    if { $old_net ne $net } {
      lappend reconnect [json::write object inst [json::write string [verilog_name $name]] pin [json::write string [verilog_name $pin]] \
        old_net [json::write string [verilog_name $old_net]] net [json::write string [verilog_name $net]]]
    }
  }
}
set remove_cells {}
dict for {name info} $before {
  if { [lindex $info 0] in $fill_masters } { continue }
  if { [$block findInst $name] == "NULL" } {
    lappend remove_cells [json::write string [verilog_name $name]]
  }
}
set handle [open $output.json w]
puts $handle [json::write object add_nets [json::write array {*}$add_nets] add_cells [json::write array {*}$add_cells] \
  resize [json::write array {*}$resize] reconnect [json::write array {*}$reconnect] remove_cells [json::write array {*}$remove_cells]]
close $handle
utl::report "ECO repair: [llength $add_cells] cells added, [llength $resize] resized, [llength $reconnect] pins connected again, [llength $remove_cells] removed"
