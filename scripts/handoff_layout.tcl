# Hand-off views from the routed database: abstract LEF, netlists, SPEF
#   CHECK_ODB=... CHECK_BUILD=build/handoff/work HANDOFF_DIR=build/handoff openroad -threads 1 -no_init -exit scripts/handoff_layout.tcl

set check_name HANDOFF
source [file join [file dirname [info script]] load_routed.tcl]

proc write_list { path names } {
  set handle [open $path w]
  puts $handle [join [lsort $names] "\n"]
  close $handle
}

set out [check_setting HANDOFF_DIR build/handoff]
set work [check_setting CHECK_BUILD $out/work]
file mkdir $out $work
set views [list $out/rupert_trg.lef $out/rupert_trg.v $out/rupert_trg_pwr.v $work/ports.txt $work/physical_only.txt]
foreach corner {SS TT FF} {
  lappend views $out/rupert_trg_[string tolower $corner].spef
}
file delete {*}$views

set block [load_database]

# signal ports, for the read-back of every view
set ports {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] ni {POWER GROUND} } {
    lappend ports [$bterm getName]
  }
}
write_list $work/ports.txt $ports

# Every layer the block uses is blocked over the whole outline, as ORFS does
# for its own macros, so the top level never routes across the block.
write_abstract_lef -bloat_occupied_layers $out/rupert_trg.lef

# Fillers, decaps and taps have no signal pin and stay out of the timing
# netlist. The netlist with power pins keeps every instance.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical_only [$master getName]
    }
  }
}
write_list $work/physical_only.txt $physical_only
write_verilog -remove_cells $physical_only $out/rupert_trg.v
write_verilog -include_pwr_gnd $out/rupert_trg_pwr.v

# There is one extraction rule set for asap7, so the SPEF of every corner is
# this one extraction under the corner's name.
read_corner_liberty SS
load_parasitics $block SS
set spef [file join $work "[file rootname [file tail $database]].spef"]
foreach corner {SS TT FF} {
  file copy -force $spef $out/rupert_trg_[string tolower $corner].spef
}

foreach view $views {
  if { ![file exists $view] || [file size $view] == 0 } {
    check_fail "$view was not written"
  }
}
puts "HANDOFF PASS: abstract LEF, netlists and SPEF of $database ([llength $ports] signal ports)"
exit 0
