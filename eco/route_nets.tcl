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

# Shape ids are the decoder's junction ids: a point that ends a segment, a
# via or a patch. dbWire::getShape gives the same boxes as the layout.
proc wire_shapes { wire } {
  set shapes {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set in_path 0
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
          lappend shapes [$decoder getJunctionId]
        }
        set in_path 1
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA - \
      $::odb::dbWireDecoder_RECT {
        lappend shapes [$decoder getJunctionId]
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $shapes
}

# held nets: special, with their shapes as special wires
set held {}
set held_shapes 0
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $to_route [$net getName]] } { continue }
  set wire [$net getWire]
  if { $wire == "NULL" } { continue }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach id [wire_shapes $wire] {
    $wire getShape $id $shape
    if { [$shape isVia] } {
      set point [$shape getViaXY]
      set x [lindex $point 0]
      set y [lindex $point 1]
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
  lappend held $net
}
utl::report "ECO route: [llength $held] nets held, $held_shapes shapes"

# a fingerprint of every held wire, to show after routing that none changed
proc wire_fingerprint { net } {
  set wire [$net getWire]
  set box [$wire getBBox]
  return [list [$wire length] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fingerprints [dict create]
foreach net $held {
  dict set fingerprints [$net getName] [wire_fingerprint $net]
}

# route
source $::env(FASTROUTE_TCL)
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt \
  -via_in_pin_bottom_layer M2 -via_in_pin_top_layer M3 -droute_end_iter 64 -verbose 1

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
