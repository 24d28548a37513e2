# Cell boxes and signal connectivity of a placed or routed database, for the layout picture

proc picture_fail { text } {
  puts "PICTURE FAIL: $text"
  exit 1
}

foreach name {PICTURE_ODB PICTURE_BOXES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    picture_fail "$name is not set"
  }
}
file delete -force $::env(PICTURE_BOXES)
set database $::env(PICTURE_ODB)
if { ![file readable $database] } {
  picture_fail "no database at $database"
}
if { [catch { read_db $database } message] } {
  picture_fail "can't read $database: $message"
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  picture_fail "$database holds no block"
}
set scale [expr { double([$block getDbUnitsPerMicron]) }]

# clock pins of every master
# A core master with a clock pin is a register (flop, latch or clock gate).
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] eq "CLOCK" } {
        set clock_pin($mterm) 1
        set clocked([$master getName]) 1
      }
    }
  }
}

# The last line counts the cells and nets, so that a file cut short is caught by the picture step.
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die,[expr {[$die xMin] / $scale}],[expr {[$die yMin] / $scale}],[expr {[$die xMax] / $scale}],[expr {[$die yMax] / $scale}]"

# cells
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] } {
    set kind sram
  } elseif { [$master isFiller] } {
    set kind fill
  } elseif { $type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
    set kind tap
  } elseif { [info exists clocked([$master getName])] } {
    set kind register
  } else {
    set kind gate
  }
  set box [$inst getBBox]
  puts $out "cell,[$inst getId],$kind,[expr {[$box xMin] / $scale}],[expr {[$box yMin] / $scale}],[expr {[$box xMax] / $scale}],[expr {[$box yMax] / $scale}],[$inst getName]"
  incr cells
}
if { $cells == 0 } {
  picture_fail "$database holds no instances"
}

# Nets with the instances on them. A net is a clock net when it is marked so
# (after clock tree synthesis) or when it reaches a clock pin (before it).
set nets 0
foreach net [$block getNets] {
  set sig_type [$net getSigType]
  if { $sig_type in {POWER GROUND} } {
    continue
  }
  set clock [expr { $sig_type eq "CLOCK" }]
  set loads 0
  set members {}
  foreach iterm [$net getITerms] {
    lappend members [[$iterm getInst] getId]
    if { [$iterm isInputSignal] } {
      incr loads
    }
    if { [info exists clock_pin([$iterm getMTerm])] } {
      set clock 1
    }
  }
  if { [llength $members] < 2 } {
    continue
  }
  puts $out "net,[expr { $clock ? "clock" : "signal" }],$loads,[join $members { }]"
  incr nets
}
puts $out "end,$cells,$nets"
close $out
puts "PICTURE boxes: $cells cells, $nets nets of $database in $::env(PICTURE_BOXES)"
exit 0
