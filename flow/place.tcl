# After global placement: gather each Gray pointer's first synchronizer stages,
# then stitch the scan chains by location.

# The first stages of one pointer are moved to their centroid, so that detailed
# placement packs them side by side and the bus spread at them stays small.
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match $::env(GRAY_SYNC_FIRST_STAGES) $name] } { continue }
  regsub $::env(GRAY_SYNC_BIT_SUFFIX) $name {} pointer
  dict lappend groups $pointer $inst
}
if { [dict size $groups] != 4 } {
  utl::error FLW 40 "expected 4 Gray pointers, found [dict size $groups]: [dict keys $groups]"
}
dict for {pointer insts} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  foreach inst $insts {
    $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
  }
  utl::report "Gray pointer $pointer: $count first stages gathered"
}

source $::env(FLOW_DIR)/scan_stitch.tcl

# The lockup latches and chain ends exist only now, so the constraints are read
# again; otherwise the rest of placement times a lockup latch between clocks.
source $::env(FLOW_SDC_FILE)
