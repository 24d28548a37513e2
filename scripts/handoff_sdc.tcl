# Flat SDC of one mode, as sign-off reads it, for the top level
#   CHECK_ODB=... CHECK_BUILD=build/handoff/work VIEW_MODE=func|shift openroad -threads 1 -no_init -exit scripts/handoff_sdc.tcl

set check_name HANDOFF
source [file join [file dirname [info script]] load_routed.tcl]

set out [check_setting HANDOFF_DIR build/handoff]
set mode [check_setting VIEW_MODE func]
set sdc $out/rupert_trg_$mode.sdc
set slack_file [file join [check_setting CHECK_BUILD $out/work] ${mode}_ss_slack.txt]
file delete $sdc $slack_file

# The port budgets refer to the register nearest the mean clock arrival,
# which is picked here at SS.
set block [load_database]
set ::env(CHECK_SDC) constraints/$mode.sdc
load_timing $block SS

write_sdc -no_timestamp -digits 4 $sdc
if { ![file exists $sdc] || [file size $sdc] == 0 } {
  check_fail "$sdc was not written"
}

# worst slack, for the read-back of netlist, SPEF and SDC at SS
set slack [format "%.2f %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set handle [open $slack_file w]
puts $handle $slack
close $handle
puts "HANDOFF $mode at SS: worst setup and hold slack $slack ps"
puts "HANDOFF PASS: $sdc from constraints/$mode.sdc on $database"
exit 0
