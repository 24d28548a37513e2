# Share of SLVT cells among the standard cells of a database
#   CHECK_ODB=build/flow/results/6_final.odb openroad -threads 1 -no_init -exit scripts/vt_share_check.tcl

set check_name VT_SHARE
source [file join [file dirname [info script]] load_routed.tcl]

set limit [check_setting SLVT_SHARE_LIMIT 28.0]
set block [load_database]

# Physical-only cells (taps, fillers, decaps, antenna and end caps) and
# SRAMs are left out; tie cells are counted with the logic.
set flavours [dict create L 0 R 0 SL 0]
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH}
       || [string match ENDCAP* [$master getType]] } {
    incr physical
    continue
  }
  if { ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] } {
    check_fail "[$inst getName] has master [$master getName] of no known flavour"
  }
  dict incr flavours $flavour
}

set cells [expr { [dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL] }]
if { $cells == 0 } {
  check_fail "no standard cells in $database"
}
set share [expr { 100.0 * [dict get $flavours SL] / $cells }]
puts [format "%s \[%s\]: %d standard cells (LVT %d, RVT %d, SLVT %d), %d physical-only and %d SRAMs not counted" \
  $check_name $database $cells [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $physical $macros]
set summary [format "SLVT %.1f%% of %d cells (limit %s%%), %s" $share $cells $limit $database]
if { $share > $limit } {
  puts "$check_name FAIL: $summary"
  exit 1
}
puts "$check_name PASS: $summary"
exit 0
