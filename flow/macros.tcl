# SRAM rows flush with the north and south core edges in the east two thirds.
# Pins (west edge of the macro) face west into a channel of MACRO_CHANNEL um;
# the east-most macro of each row is flush with the east core edge. The north
# row is mirrored about x so that clock and address pins sit nearest the middle band.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]
set channel $::env(MACRO_CHANNEL)

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    lappend srams [$inst getName]
  }
}
if { [llength $srams] != 10 } {
  utl::error FLW 20 "expected 10 fakeram_256x64 instances, found [llength $srams]"
}

# rows, listed west to east
proc sram_name { pattern } {
  upvar srams srams
  set found [lsearch -all -inline -glob $srams $pattern]
  if { [llength $found] != 1 } {
    utl::error FLW 21 "pattern $pattern matches [llength $found] SRAMs"
  }
  return [lindex $found 0]
}
set north_row [list \
  [sram_name "*u_log_ram0*"] \
  [sram_name "*u_template_ram0*"] \
  [sram_name "*u_template_ram1*"] \
  [sram_name "*u_template_ram2*"] \
  [sram_name "*u_template_ram3*"]]
set south_row [list \
  [sram_name "*u_log_ram1*"] \
  [sram_name "*u_trend_ram0*"] \
  [sram_name "*u_trend_ram1*"] \
  [sram_name "*u_trend_ram2*"] \
  [sram_name "*u_trend_ram3*"]]

set master [[$block findInst [lindex $north_row 0]] getMaster]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]

proc place_row { names y orientation } {
  upvar core_ux core_ux width width channel channel
  set count [llength $names]
  for { set index 0 } { $index < $count } { incr index } {
    set from_east [expr { $count - $index }]
    set x [expr { $core_ux - $from_east * $width - ($from_east - 1) * $channel }]
    set x [expr { floor($x / 0.054) * 0.054 }]
    place_macro -macro_name [lindex $names $index] -location [list $x $y] \
      -orientation $orientation
  }
}

place_row $north_row [expr { $core_uy - $height }] MX
place_row $south_row $core_ly R0

# every SRAM must sit flush on its core edge
foreach name $north_row {
  if { [[[$block findInst $name] getBBox] yMax] != [$core yMax] } {
    utl::error FLW 22 "$name is not flush with the north core edge"
  }
}
foreach name $south_row {
  if { [[[$block findInst $name] getBBox] yMin] != [$core yMin] } {
    utl::error FLW 23 "$name is not flush with the south core edge"
  }
}
foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}

set west_edge [expr { $core_ux - 5 * $width - 4 * $channel }]
utl::report [format "SRAM rows start at x = %.2f um, %.1f%% of the core width from the west edge" \
  $west_edge [expr { 100 * ($west_edge - $core_lx) / ($core_ux - $core_lx) }]]
