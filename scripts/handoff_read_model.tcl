# Read-back of a hand-off timing model in OpenSTA
#   HANDOFF_MODEL=build/handoff/rupert_trg_func_ss.lib sta -no_splash -exit scripts/handoff_read_model.tcl

set check_name HANDOFF
source [file join [file dirname [info script]] load_routed.tcl]

set out [check_setting HANDOFF_DIR build/handoff]
set work [check_setting CHECK_BUILD $out/work]
set model [check_setting HANDOFF_MODEL ""]
if { $model eq "" || ![file readable $model] || [file size $model] == 0 } {
  check_fail "no model at '$model'"
}
if { [catch { open $work/ports.txt } handle] } {
  check_fail "can't read $work/ports.txt"
}
set ports [split [string trim [read $handle]] "\n"]
close $handle

if { [catch { read_liberty $model } message] } {
  check_fail "can't read $model: $message"
}

# library named after the file, as write_timing_model was told
set name [file rootname [file tail $model]]
set library [sta::find_liberty $name]
if { $library eq "NULL" || $library eq "" } {
  check_fail "$model holds no library $name"
}
set cell [$library find_liberty_cell rupert_trg]
if { $cell eq "NULL" || $cell eq "" } {
  check_fail "$model has no cell rupert_trg"
}

foreach port $ports {
  if { [$cell find_liberty_port $port] eq "NULL" } {
    check_fail "$model has no pin $port"
  }
}
set clocks {core_clk ring_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
foreach clock $clocks {
  if { ![get_property [get_lib_pins $name/rupert_trg/$clock] is_clock] } {
    check_fail "$clock is no clock pin in $model"
  }
}

# core_clk to the trigger word, as the top level times it
set arc_sets [$cell timing_arc_sets]
set output_arc ""
foreach arc_set $arc_sets {
  set from [$arc_set from]
  if { $from ne "NULL" && [$from name] eq "core_clk" && [[$arc_set to] name] eq "trig_word\[0\]" } {
    set output_arc [$arc_set role]
  }
}
if { $output_arc ne "Reg Clk to Q" } {
  check_fail "$model has no clock-to-output arc from core_clk to trig_word\[0\]"
}

puts "HANDOFF PASS: $model, cell rupert_trg, [llength $ports] signal pins, clock pins $clocks, [llength $arc_sets] arc sets"
exit 0
