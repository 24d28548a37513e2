# Utilization of the core: standard cells, taps and SRAMs over the core area
#   CHECK_ODB=build/flow/results/6_final.odb openroad -threads 1 -no_init -exit scripts/utilization_check.tcl

set check_name UTILIZATION
source [file join [file dirname [info script]] load_routed.tcl]

set block [load_database]

# target from the flow settings, band as in the floorplan check
set target [check_setting UTILIZATION_TARGET [config_setting CORE_TARGET_UTILIZATION]]
if { ![string is double -strict $target] } {
  check_fail "utilization target '$target' is not a number"
}
set band [check_setting UTILIZATION_BAND 2.0]

# Same count as the floorplan check: fillers, decaps and antenna cells are
# left out, taps and SRAMs are in.
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set core_area [expr { [$core dx] / $dbu * [$core dy] / $dbu }]
if { $core_area <= 0 } {
  check_fail "$database has no core area"
}
set areas [dict create cells 0.0 taps 0.0 srams 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] } {
    continue
  }
  set area [expr { [$master getWidth] / $dbu * [$master getHeight] / $dbu }]
  if { [$master isBlock] } {
    dict set areas srams [expr { [dict get $areas srams] + $area }]
  } elseif { [$master getType] eq "CORE_WELLTAP" } {
    dict set areas taps [expr { [dict get $areas taps] + $area }]
  } else {
    dict set areas cells [expr { [dict get $areas cells] + $area }]
  }
}
set used [expr { [dict get $areas cells] + [dict get $areas taps] + [dict get $areas srams] }]
set utilization [expr { 100.0 * $used / $core_area }]
puts [format "%s \[%s\]: cells %.1f um2, taps %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um (%.1f um2)" \
  $check_name $database [dict get $areas cells] [dict get $areas taps] [dict get $areas srams] \
  [expr { [$core dx] / $dbu }] [expr { [$core dy] / $dbu }] $core_area]
set summary [format "utilization %.1f%% (target %s +-%s%%), %s" $utilization $target $band $database]
if { abs($utilization - $target) > $band } {
  puts "$check_name FAIL: $summary"
  exit 1
}
puts "$check_name PASS: $summary"
exit 0
