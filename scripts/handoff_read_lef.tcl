# Read-back of the abstract LEF in OpenROAD, over the platform's tech LEF
#   HANDOFF_LEF=build/handoff/rupert_trg.lef openroad -threads 1 -no_init -exit scripts/handoff_read_lef.tcl

set check_name HANDOFF
source [file join [file dirname [info script]] load_routed.tcl]

set out [check_setting HANDOFF_DIR build/handoff]
set work [check_setting CHECK_BUILD $out/work]
set lef [check_setting HANDOFF_LEF $out/rupert_trg.lef]
set tech_lef [file join $::env(FLOW_HOME) platforms asap7 lef asap7_tech_1x_201209.lef]
foreach path [list $tech_lef $lef] {
  if { ![file readable $path] || [file size $path] == 0 } {
    check_fail "no LEF at $path"
  }
}
if { [catch { open $work/ports.txt } handle] } {
  check_fail "can't read $work/ports.txt"
}
set ports [lsort [split [string trim [read $handle]] "\n"]]
close $handle

if { [catch { read_lef -tech $tech_lef } message] } {
  check_fail "can't read $tech_lef: $message"
}
if { [catch { read_lef -library $lef } message] } {
  check_fail "can't read $lef: $message"
}
set master [[ord::get_db] findMaster rupert_trg]
if { $master eq "NULL" } {
  check_fail "$lef has no macro rupert_trg"
}

# outline from the flow settings: the core plus its margin on each side
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [config_setting DIE_MARGIN]
set width [expr { [config_setting CORE_WIDTH] + 2 * $margin }]
set height [expr { [config_setting CORE_HEIGHT] + 2 * $margin }]
set size [format "%.3f x %.3f" [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
if { $size ne [format "%.3f x %.3f" $width $height] } {
  check_fail "macro rupert_trg is $size um, the die is [format {%.3f x %.3f} $width $height] um"
}
if { [$master getType] ne "BLOCK" } {
  check_fail "macro rupert_trg is of class [$master getType], not BLOCK"
}

# signal pins: exactly the ports of the block
set signal_pins {}
set power_layers [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if { [$mterm getSigType] in {POWER GROUND} } {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set power_layers $name [[$box getTechLayer] getName] 1
      }
    }
  } else {
    if { [llength [$mterm getMPins]] == 0 } {
      check_fail "pin $name has no shape"
    }
    lappend signal_pins $name
  }
}
set signal_pins [lsort $signal_pins]
if { $signal_pins ne $ports } {
  check_fail "[llength $signal_pins] signal pins in $lef, [llength $ports] ports on the block"
}

# the grid's top straps
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if { $mterm eq "NULL" || [$mterm getSigType] ne $type } {
    check_fail "no $type pin $name in $lef"
  }
  if { ![dict exists $power_layers $name] || [dict keys [dict get $power_layers $name]] ne "M9" } {
    set layers [expr { [dict exists $power_layers $name] ? [dict keys [dict get $power_layers $name]] : "none" }]
    check_fail "pin $name is on layers $layers, not on M9 alone"
  }
}

# obstructions on every routing layer the block uses
set blocked [dict create]
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if { ![dict exists $blocked $layer] } {
    check_fail "$lef has no obstruction on $layer"
  }
}

puts "HANDOFF PASS: $lef, macro rupert_trg $size um, [llength $signal_pins] signal pins, VDD and VSS on M9, obstructions on M1 to M9"
exit 0
