# Pin order of rupert_trg from the routed database, written as reStructuredText
#   CHECK_ODB=build/flow/results/6_final.odb PIN_ORDER_NETLIST=build/flow/results/1_synth.v \
#   PIN_ORDER_RST=doc/pin_order.rst openroad -threads 1 -no_init -exit scripts/pin_order.tcl

set check_name PIN_ORDER
source [file join [file dirname [info script]] load_routed.tcl]

foreach variable {PIN_ORDER_NETLIST PIN_ORDER_RST PIN_ORDER_RUN PIN_ORDER_COMMIT} {
  if { [check_setting $variable ""] eq "" } {
    check_fail "$variable is not set"
  }
}
set netlist $::env(PIN_ORDER_NETLIST)
set output $::env(PIN_ORDER_RST)

set block [load_database]
set design [$block getName]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set core [$block getCoreArea]
if { [$die dx] <= 0 || [$die dy] <= 0 } {
  check_fail "$database has no die area"
}

proc um { value } {
  return [format "%.3f" [expr { $value / $::dbu }]]
}

# ports of the synthesized netlist

# Only the module header and the port declarations are read. Yosys writes one
# port a line, so a declaration of several names is refused, not guessed at.
if { ![file readable $netlist] } {
  check_fail "no netlist at $netlist"
}
set handle [open $netlist]
set header ""
set in_header 0
set header_ports {}
set declared [dict create]
while { [gets $handle line] >= 0 } {
  if { !$in_header && [llength $header_ports] == 0 } {
    if { [regexp "^\\s*module\\s+$design\\s*\\((.*)\$" $line -> rest] } {
      set in_header 1
      set line $rest
    } else {
      continue
    }
  }
  if { $in_header } {
    append header " $line"
    if { [string first ")" $header] >= 0 } {
      set in_header 0
      if { ![regexp {^([^)]*)\)\s*;\s*$} $header -> names] } {
        check_fail "can't parse the header of module $design in $netlist"
      }
      foreach name [split $names ","] {
        set name [string trim $name]
        if { ![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name] } {
          check_fail "can't parse port '$name' of module $design in $netlist"
        }
        lappend header_ports $name
      }
      if { [llength $header_ports] == 0 } {
        check_fail "module $design in $netlist has no ports"
      }
    }
    continue
  }
  if { [regexp {^\s*(input|output|inout)\s} $line] } {
    if { ![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$} $line -> direction msb lsb name] } {
      check_fail "can't parse the declaration '[string trim $line]' in $netlist"
    }
    dict set declared $name [list [string toupper $direction] $msb $lsb]
    if { [dict size $declared] == [llength $header_ports] } {
      break
    }
  }
}
close $handle
if { [llength $header_ports] == 0 } {
  check_fail "no module $design in $netlist"
}

# every port bit, with its direction
set netlist_bits [dict create]
foreach name $header_ports {
  if { ![dict exists $declared $name] } {
    check_fail "port $name of module $design has no declaration in $netlist"
  }
  lassign [dict get $declared $name] direction msb lsb
  if { $msb eq "" } {
    dict set netlist_bits $name $direction
    continue
  }
  set low [expr { min($msb, $lsb) }]
  set high [expr { max($msb, $lsb) }]
  for { set bit $low } { $bit <= $high } { incr bit } {
    dict set netlist_bits "$name\[$bit\]" $direction
  }
}

# signal pins

# A pin counts only with exactly one placed shape that touches exactly one die
# edge. Every problem is collected first, so that one run names all of them.
set problems {}
set signal_pins {}
set edge_order {west north east south}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $netlist_bits $name] } {
    lappend problems "$name is in the database but not in the netlist"
    continue
  }
  set direction [$bterm getIoType]
  if { $direction ne [dict get $netlist_bits $name] } {
    lappend problems "$name is $direction in the database and [dict get $netlist_bits $name] in the netlist"
  }
  dict unset netlist_bits $name

  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 } {
    lappend problems "$name has [llength $bpins] pins"
    continue
  }
  set bpin [lindex $bpins 0]
  if { [$bpin getPlacementStatus] in {NONE UNPLACED} } {
    lappend problems "$name is not placed"
    continue
  }
  set boxes [$bpin getBoxes]
  if { [llength $boxes] != 1 } {
    lappend problems "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  if { $layer == "NULL" } {
    lappend problems "$name has a shape on no layer"
    continue
  }

  set edges {}
  if { [$box xMin] == [$die xMin] } { lappend edges west }
  if { [$box xMax] == [$die xMax] } { lappend edges east }
  if { [$box yMin] == [$die yMin] } { lappend edges south }
  if { [$box yMax] == [$die yMax] } { lappend edges north }
  if { [llength $edges] != 1 } {
    lappend problems "$name touches [expr { [llength $edges] ? [join $edges { and }] : {no die edge} }]"
    continue
  }
  set edge [lindex $edges 0]
  if { $edge in {west east} } {
    set position [expr { ([$box yMin] + [$box yMax]) / 2.0 - [$die yMin] }]
  } else {
    set position [expr { ([$box xMin] + [$box xMax]) / 2.0 - [$die xMin] }]
  }
  lappend signal_pins [list [lsearch -exact $edge_order $edge] $position $name \
    [string tolower $direction] [$layer getName]]
}
foreach name [dict keys $netlist_bits] {
  lappend problems "$name is in the netlist but not in the database"
}
if { [llength $signal_pins] == 0 && [llength $problems] == 0 } {
  lappend problems "no signal pins"
}

# power pins

# Straps are told apart by their extent across the layer's preferred
# direction, so the short end pieces that the grid adds at the die edge
# count with the strap they belong to.
set power_rows {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" || [$bterm getSigType] ni {POWER GROUND} } {
    lappend problems "no $net_name power pin"
    continue
  }
  set straps [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { $layer == "NULL" } {
        lappend problems "$net_name has a shape on no layer"
        continue
      }
      set vertical [expr { [$layer getDirection] eq "VERTICAL" }]
      set across [expr { $vertical ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]] }]
      set along [expr { $vertical ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]] }]
      set key [list [$layer getName] $vertical {*}$across]
      if { [dict exists $straps $key] } {
        lassign [dict get $straps $key] low high
        set along [list [expr { min($low, [lindex $along 0]) }] [expr { max($high, [lindex $along 1]) }]]
      }
      dict set straps $key $along
    }
  }
  if { [dict size $straps] == 0 } {
    lappend problems "$net_name has no pin shapes"
    continue
  }

  set layers [lsort -unique [lmap key [dict keys $straps] { lindex $key 0 }]]
  foreach layer_name $layers {
    set centres {}
    set widths {}
    set reach {}
    foreach key [dict keys $straps [list $layer_name *]] {
      lassign $key - vertical low high
      lappend centres [expr { ($low + $high) / 2.0 }]
      lappend widths [expr { $high - $low }]
      lassign [dict get $straps $key] along_low along_high
      if { $vertical } {
        set ends [list [expr { $along_low == [$die yMin] }] [expr { $along_high == [$die yMax] }]]
        set end_names {south north}
      } else {
        set ends [list [expr { $along_low == [$die xMin] }] [expr { $along_high == [$die xMax] }]]
        set end_names {west east}
      }
      set reached {}
      foreach end $ends end_name $end_names {
        if { $end } { lappend reached $end_name }
      }
      lappend reach [join $reached " and "]
    }
    set centres [lsort -real $centres]
    set widths [lsort -unique -real $widths]
    set reach [lsort -unique $reach]

    set pitches {}
    for { set index 1 } { $index < [llength $centres] } { incr index } {
      lappend pitches [expr { [lindex $centres $index] - [lindex $centres [expr { $index - 1 }]] }]
    }
    if { [llength $pitches] == 0 } {
      set pitch "single strap"
    } else {
      set pitches [lsort -real $pitches]
      set pitch [um [lindex $pitches 0]]
      if { [um [lindex $pitches end]] ne $pitch } {
        append pitch " to [um [lindex $pitches end]]"
      }
    }
    set offset [expr { $vertical ? [$die xMin] : [$die yMin] }]
    set edges_reached [join [lsearch -all -inline -not -exact $reach ""] ", "]
    if { $edges_reached eq "" } {
      set edges_reached "none"
    }
    lappend power_rows [list $net_name $layer_name [expr { $vertical ? "vertical" : "horizontal" }] \
      [llength $centres] [join [lmap width $widths { um $width }] ", "] $pitch \
      [um [expr { [lindex $centres 0] - $offset }]] [um [expr { [lindex $centres end] - $offset }]] \
      $edges_reached]
  }
}

if { [llength $problems] } {
  foreach problem [lrange $problems 0 19] {
    puts "PIN_ORDER problem: $problem"
  }
  set count [llength $problems]
  check_fail "$count [expr { $count == 1 ? "problem" : "problems" }] in $database and $netlist (first: [lindex $problems 0]), nothing written"
}

set signal_pins [lsort -real -index 1 [lsort -dictionary -index 2 $signal_pins]]
set signal_pins [lsort -integer -index 0 $signal_pins]

# edge summary
set edge_rows {}
foreach edge $edge_order {
  set on_edge [lsearch -all -inline -exact -integer -index 0 $signal_pins [lsearch -exact $edge_order $edge]]
  if { [llength $on_edge] == 0 } {
    lappend edge_rows [list $edge "" 0 "" "" ""]
    continue
  }
  set layers [lsort -unique [lmap pin $on_edge { lindex $pin 4 }]]
  set positions [lmap pin $on_edge { lindex $pin 1 }]
  set closest ""
  for { set index 1 } { $index < [llength $positions] } { incr index } {
    set step [expr { [lindex $positions $index] - [lindex $positions [expr { $index - 1 }]] }]
    if { $closest eq "" || $step < $closest } {
      set closest $step
    }
  }
  if { $closest ne "" } {
    set closest [um $closest]
  }
  lappend edge_rows [list $edge [join $layers ", "] [llength $on_edge] \
    [um [lindex $positions 0]] [um [lindex $positions end]] $closest]
}

# reStructuredText simple table; every column as wide as its widest entry
proc simple_table { headings rows } {
  set widths [lmap heading $headings { string length $heading }]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr { max([lindex $widths $index], [string length $cell]) }]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat "=" $width }] "  "]
  set lines [list $rule]
  set format [join [lmap width $widths { format "%%-%ds" $width }] "  "]
  lappend lines [string trimright [format $format {*}$headings]] $rule
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return $lines
}

set lines [list \
  ".. Generated by 'make pin-order' (scripts/pin_order.tcl) from $database" \
  ".. and $netlist. Do not edit by hand." \
  "" \
  "Rupert-TRG pin order" \
  "====================" \
  "" \
  "These are the pins of ``$design`` as placed in the routed database. A" \
  "position is the centre of the pin shape in um, counted from the die's" \
  "south-west corner, along y on the west and east edges and along x on the" \
  "north and south edges. Every port of the synthesized netlist has exactly one" \
  "pin here. They come from run ``$::env(PIN_ORDER_RUN)``, whose database was read at" \
  "commit ``$::env(PIN_ORDER_COMMIT)``." \
  "" \
  "Outline" \
  "-------" \
  ""]
lappend lines {*}[simple_table {area "width (um)" "height (um)" "south-west corner (um)"} [list \
  [list die [um [$die dx]] [um [$die dy]] "[um [$die xMin]], [um [$die yMin]]"] \
  [list core [um [$core dx]] [um [$core dy]] "[um [$core xMin]], [um [$core yMin]]"]]]

lappend lines "" "Edges" "-----" ""
lappend lines {*}[simple_table {edge layer pins "first (um)" "last (um)" "closest pitch (um)"} $edge_rows]

lappend lines "" "Signal pins" "-----------" "" \
  "Sorted by edge (west, north, east, south) and by position." ""
set rows [lmap pin $signal_pins {
  lassign $pin edge_index position name direction layer
  list [lindex $edge_order $edge_index] [um $position] "``$name``" $direction $layer
}]
lappend lines {*}[simple_table {edge "position (um)" port direction layer} $rows]

lappend lines "" "Power pins" "----------" "" \
  "Each row is one net on one layer. Positions are the centres of the first and" \
  "last strap, across the strap's direction, and the pitch is from one strap of" \
  "the net to the next." ""
lappend lines {*}[simple_table {net layer direction straps "width (um)" "pitch (um)" "first (um)" "last (um)" "reaches the die edge"} $power_rows]
lappend lines ""

# written under a name of its own and renamed, so that a failed run leaves the old table
if { [catch {
  file mkdir [file dirname $output]
  set partial "$output.[pid]"
  set handle [open $partial w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  file rename -force $partial $output
} message] } {
  catch { file delete $partial }
  check_fail "can't write $output: $message"
}

puts "PIN_ORDER PASS: [llength $signal_pins] signal pins and [llength $power_rows] power layers of $database written to $output"
