# Second pass of the ECO stage: the threshold swaps that flow/eco.tcl chose
# (6_0_eco_swaps.tcl) applied to the routed database as the flow left it.
# A swap keeps the cell's outline and pins, so every wire stands and nothing
# is routed. Writes 6_1_fill.odb for the flow's final report and stream.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_thread_count $::env(NUM_CORES)
set ::wired_block [ord::get_db_block]
source [file join [file dirname [info script]] .. scripts check_wired.tcl]
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# a swap is taken only from the master that eco.tcl saw, to one of the same
# outline and pins
set ::swaps 0
proc eco_swap { name old_master new_master } {
  set inst [$::wired_block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 911 "ECO apply: no instance $name"
  }
  if { [[$inst getMaster] getName] ne $old_master } {
    utl::error FLW 912 "ECO apply: $name is [[$inst getMaster] getName], not $old_master"
  }
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster $new_master]
  if { $new == "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight] } {
    utl::error FLW 913 "ECO apply: $new_master does not fit in place of $old_master"
  }
  set location [$inst getLocation]
  if { ![$inst swapMaster $new] } {
    utl::error FLW 916 "ECO apply: $name could not take $new_master"
  }
  if { [$inst getLocation] ne $location } {
    utl::error FLW 914 "ECO apply: $name moved in the swap"
  }
  utl::report "ECO apply: $name $old_master -> $new_master"
  incr ::swaps
}
set swap_file $::env(RESULTS_DIR)/6_0_eco_swaps.tcl
if { ![file readable $swap_file] } {
  utl::error FLW 910 "ECO apply: no swap list at $swap_file"
}
source $swap_file
if { $::swaps == 0 } {
  utl::error FLW 915 "ECO apply: the swap list names no cell"
}
utl::report "ECO apply: $::swaps cells swapped in place, no net routed"

check_antennas
if { ![check_wired $block] } {
  utl::error FLW 901 "ECO apply: signal nets left without wiring"
}
check_placement -verbose

# The database is written before the extraction, which drops the wires'
# patches (r11: the stage's first result lost every min-area patch, and
# sign-off's routing, DRC and LVS checks failed on it).
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# slack on the routed, extracted result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_1_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_1_eco.spef
foreach corner {slow fast} {
  utl::report "ECO after swaps, extracted: $corner setup WNS [format %.1f [sta::worst_slack -corner $corner -max]] TNS [format %.1f [sta::total_negative_slack -corner $corner -max]]"
  utl::report "ECO after swaps, extracted: $corner hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] TNS [format %.1f [sta::total_negative_slack -corner $corner -min]]"
}
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1

