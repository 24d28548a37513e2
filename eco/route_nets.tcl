# Routing of the ECO's nets alone. Every other net with wiring is held: its
# shapes are copied into special wires and the net is made special, so the
# global and detailed routers take them as fixed metal and route only the
# listed nets. The copies are then dropped and the held nets are made regular
# again, with their own wires and patches as they were. Runs under the flow's
# `make run`; reads ECO_INPUT.odb and ECO_INPUT.nets, writes ECO_OUTPUT.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

set handle [open $::env(RESULTS_DIR)/$::env(ECO_INPUT).nets]
set to_route [dict create]
foreach name [split [string trim [read $handle]] \n] {
  if { [$block findNet $name] == "NULL" } {
    utl::error ECO 20 "no net $name to route"
  }
  dict set to_route $name 1
}
close $handle
utl::report "ECO route: [dict size $to_route] nets to route"

# Segments and vias come from dbWire::getShape at the decoder's junction id,
# as the layout has them. A patch (RECT) has no shape: its box counts from
# the last point, on the path's layer.
proc wire_shapes { wire } {
  set shapes {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set in_path 0
  set x 0
  set y 0
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $::odb::dbWireDecoder_END_DECODE } { break }
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set in_path 0
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        if { $in_path } {
          lappend shapes [list shape [$decoder getJunctionId]]
        }
        lassign [$decoder getPoint] x y
        set in_path 1
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        lappend shapes [list shape [$decoder getJunctionId]]
      } \
      $::odb::dbWireDecoder_RECT {
        # getRect has no binding that returns values; the four operands
        # follow the RECT opcode in the wire's data
        set id [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} { $wire getData [expr { $id + $offset }] }] dx1 dy1 dx2 dy2
        lappend shapes [list rect [$decoder getLayer] [expr { $x + $dx1 }] [expr { $y + $dy1 }] [expr { $x + $dx2 }] [expr { $y + $dy2 }]]
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $shapes
}

# Pin access runs while every net is regular: on special nets it crashes
# writing the access points back (DRT updateDbAccessPoints), and the global
# router needs them to reach the pins that the detailed router will use.
pin_access

# Held nets: special, those near a net to route with their shapes as special
# wires. The others are hidden as special nets without shapes, so the detailed
# router's passes over the die find nothing to do there. Near means within
# ECO_ROUTE_HALO um of a routed net's pins, on a grid of that pitch.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch [expr { int($::env(ECO_ROUTE_HALO) * $dbu) }]
proc net_box { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set near [dict create]
dict for {name dummy} $to_route {
  lassign [net_box [$block findNet $name]] x1 y1 x2 y2
  for { set i [expr { $x1 / $pitch - 1 }] } { $i <= $x2 / $pitch + 1 } { incr i } {
    for { set j [expr { $y1 / $pitch - 1 }] } { $j <= $y2 / $pitch + 1 } { incr j } {
      dict set near "$i,$j" 1
    }
  }
}
proc is_near { net } {
  lassign [net_box $net] x1 y1 x2 y2
  for { set i [expr { $x1 / $::pitch }] } { $i <= $x2 / $::pitch } { incr i } {
    for { set j [expr { $y1 / $::pitch }] } { $j <= $y2 / $::pitch } { incr j } {
      if { [dict exists $::near "$i,$j"] } { return 1 }
    }
  }
  return 0
}

set held {}
set hidden 0
set held_shapes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $to_route [$net getName]] } { continue }
  set wire [$net getWire]
  if { $wire == "NULL" } { continue }
  lappend held $net
  if { ![is_near $net] } {
    $net setSpecial
    incr hidden
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item [wire_shapes $wire] {
    if { [lindex $item 0] eq "rect" } {
      lassign $item kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      incr held_shapes
      continue
    }
    set shape [$wire getShape [lindex $item 1]]
    if { [$shape isVia] } {
      lassign [$shape getViaXY] x y
      if { [$shape getTechVia] != "NULL" } {
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  $net setSpecial
}
utl::report "ECO route: [llength $held] nets held, [expr { [llength $held] - $hidden }] of them near a routed net as $held_shapes shapes"

# every opcode and operand of each held wire, to show after routing that
# none changed
proc wire_fingerprint { net } {
  set wire [$net getWire]
  set words {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return $words
}
set fingerprints [dict create]
foreach net $held {
  dict set fingerprints [$net getName] [wire_fingerprint $net]
}

# route, with the flow's own settings
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1

# held nets back to regular, as they were
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
set changed 0
foreach net $held {
  if { [wire_fingerprint $net] ne [dict get $fingerprints [$net getName]] } {
    utl::warn ECO 21 "held net [$net getName] has new wiring"
    incr changed
  }
}
if { $changed } {
  utl::error ECO 22 "$changed held nets changed"
}

set unrouted 0
dict for {name dummy} $to_route {
  if { [[$block findNet $name] getWire] == "NULL" } {
    utl::warn ECO 23 "net $name has no wiring"
    incr unrouted
  }
}
if { $unrouted } {
  utl::error ECO 24 "$unrouted nets not routed"
}
utl::report "ECO route: [dict size $to_route] nets routed, [llength $held] held nets unchanged"
write_db $output.odb
