# Taps, end caps and keep-outs: rows are cut MACRO_ROWS_HALO um around each SRAM,
# and the channels between SRAMs carry soft blockages, so that global placement
# leaves them to the hold buffers of the SRAM inputs.

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]

# SRAM boxes by row, west to east
set rows [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x64" } { continue }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}

set channels 0
dict for {y_min boxes} $rows {
  set boxes [lsort -integer -index 0 $boxes]
  for { set index 1 } { $index < [llength $boxes] } { incr index } {
    lassign [lindex $boxes [expr { $index - 1 }]] west_lx west_ux y_max
    lassign [lindex $boxes $index] east_lx
    set blockage [odb::dbBlockage_create $block \
      [expr { $west_ux + $halo_x }] $y_min [expr { $east_lx - $halo_x }] $y_max]
    $blockage setSoft
    incr channels
  }
}
utl::report "Soft blockages over $channels SRAM channels"
