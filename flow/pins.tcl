# Pin order by edge: lanes west (lane 0 north, each rx_clk in the middle of its
# group), trigger east middle, resets, ring and scan north in the west third,
# and core_clk in the north SRAM channel nearest the core's centre.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [expr { [$die xMin] / double($dbu) }]
set die_ux [expr { [$die xMax] / double($dbu) }]
set die_uy [expr { [$die yMax] / double($dbu) }]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]
set core_width [expr { $core_ux - $core_lx }]
set core_height [expr { $core_uy - $core_ly }]

# Pins sit on M4 tracks (west, east) at most 8 tracks apart, close enough that
# each lane group of 83 fits its quarter of the edge, and on M5 tracks (north)
# at most 20 apart, within the edge west of the north SRAM row.
set sram_row_west [expr { $core_ux - 5 * 16.72 - 4 * $::env(MACRO_CHANNEL) }]
set side_tracks [expr { min(8, int(($core_height / 4.0 - 1.0) / (82 * 0.048))) }]
set top_tracks [expr { min(20, int(($sram_row_west - $core_lx - 2.0) / (56 * 0.048))) }]
if { $side_tracks < 2 || $top_tracks < 2 } {
  utl::error FLW 11 "the core is too small for the pins: $side_tracks and $top_tracks tracks apart"
}
set side_pitch [expr { $side_tracks * 0.048 }]
set side_offset 0.012
set top_pitch [expr { $top_tracks * 0.048 }]
set top_offset 0.012

proc bus { name high low } {
  set names {}
  set step [expr { $high >= $low ? -1 : 1 }]
  for { set bit $high } { $bit != $low + $step } { incr bit $step } {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# names listed from north to south, centred on y
proc place_side { names x center layer } {
  upvar side_pitch pitch side_offset offset
  set first [expr { $center + ([llength $names] - 1) * $pitch / 2.0 }]
  set first [expr { $offset + round(($first - $offset) / 0.048) * 0.048 }]
  set index 0
  foreach name $names {
    set y [expr { $first - $index * $pitch }]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    incr index
  }
}

# names listed from west to east, starting at x
proc place_top { names start y layer } {
  upvar top_pitch pitch top_offset offset
  set start [expr { $offset + round(($start - $offset) / 0.048) * 0.048 }]
  set index 0
  foreach name $names {
    set x [expr { $start + $index * $pitch }]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}

# west: one group per lane in each quarter of the edge
for { set lane 0 } { $lane < 4 } { incr lane } {
  set names [concat \
    [bus lane${lane}_data 79 40] \
    lane${lane}_marker \
    rx_clk${lane} \
    lane${lane}_lock \
    [bus lane${lane}_data 39 0]]
  set center [expr { $core_uy - ($lane + 0.5) * $core_height / 4.0 }]
  place_side $names $die_lx $center M4
}

# east: trigger word in the middle
set names [concat trig_valid [bus trig_word 31 0]]
place_side $names $die_ux [expr { $core_ly + $core_height / 2.0 }] M4

# north: scan, ring, then the core reset and sync nearest the middle
set names [concat \
  [bus scan_in 0 7] [bus scan_out 0 7] scan_en scan_mode \
  [bus ring_in_data 0 15] ring_in_valid [bus ring_out_data 0 15] ring_out_valid \
  ring_clk ring_rst_n timebase_sync core_rst_n]
set span [expr { ([llength $names] - 1) * $top_pitch }]
set start [expr { $core_lx + max(1.0, ($sram_row_west - $core_lx - $span) / 2.0) }]
place_top $names $start $die_uy M5

# core_clk: in the middle of the north SRAM channel nearest the core's centre,
# so that the trunk from the pin to the root of the tree, which the tree
# builder puts at the centre of the sinks, runs straight south. The channels
# are where macros.tcl puts them: five macros of 16.72 um from the east edge,
# MACRO_CHANNEL apart.
set core_center_x [expr { ($core_lx + $core_ux) / 2.0 }]
set best_x ""
for { set from_east 1 } { $from_east < 5 } { incr from_east } {
  set east_macro_x [expr { $core_ux - $from_east * 16.72 - ($from_east - 1) * $::env(MACRO_CHANNEL) }]
  set east_macro_x [expr { floor($east_macro_x / 0.054) * 0.054 }]
  set channel_x [expr { $east_macro_x - $::env(MACRO_CHANNEL) / 2.0 }]
  if { $best_x eq "" || abs($channel_x - $core_center_x) < abs($best_x - $core_center_x) } {
    set best_x $channel_x
  }
}
set clock_x [expr { $top_offset + round(($best_x - $top_offset) / 0.048) * 0.048 }]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $die_uy] \
  -pin_size {0.024 0.192} -force_to_die_boundary
utl::report [format "core_clk pin at x = %.3f um, core centre at %.3f um" $clock_x $core_center_x]

# every pin must have been placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  utl::error FLW 10 "pins left unplaced: $unplaced"
}
