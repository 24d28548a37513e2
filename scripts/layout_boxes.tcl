# Instance boxes of a placed or routed database, by unit, for the layout picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set scale [expr { double([$block getDbUnitsPerMicron]) }]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die,[expr {[$die xMin] / $scale}],[expr {[$die yMin] / $scale}],[expr {[$die xMax] / $scale}],[expr {[$die yMax] / $scale}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  set name [$inst getName]
  if { [$master isBlock] } {
    set unit sram
  } elseif { [regexp {^(u_[a-z_]+|g_[a-z]+)} $name unit] } {
  } else {
    set unit other
  }
  set box [$inst getBBox]
  puts $out "$unit,[expr {[$box xMin] / $scale}],[expr {[$box yMin] / $scale}],[expr {[$box xMax] / $scale}],[expr {[$box yMax] / $scale}]"
}
close $out
