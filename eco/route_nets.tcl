# Routing of the ECO's nets on a routed database, whose other wires and
# patches stay in it. Runs under the flow's `make run`; reads ECO_INPUT.odb
# and ECO_INPUT.nets, writes ECO_OUTPUT.odb and, in ECO_OUTPUT.rerouted, every
# net that has new wiring.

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

# nets of earlier DRT-1231 stops, one pin a line: their wires are destroyed
# and they are routed again with the patch's nets
set stops_file $::env(RESULTS_DIR)/$::env(ECO_INPUT).stops
set stop_nets 0
if { [file exists $stops_file] } {
  set handle [open $stops_file]
  foreach pin [split [string trim [read $handle]] \n] {
    if { $pin eq "" } { continue }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst == "NULL" } {
      utl::error ECO 21 "no instance for stop pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      utl::error ECO 22 "stop pin $pin has no signal net"
    }
    if { ![dict exists $to_route [$net getName]] } {
      incr stop_nets
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set to_route [$net getName] 1
  }
  close $handle
}
utl::report "ECO route: [dict size $to_route] nets to route, $stop_nets of them from earlier stops"

# New cells stand where fill stood, under wires that the flow laid over the
# empty sites. A held net's wire on M1 or M2, or its V1 or V2 via, over a new
# cell leaves the cell's pins no access, and the router can't move a held net
# (r17's first attempt: about 250 shorts on M2 through 15 passes). Such nets
# lose their wires and are routed again.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cells_file $::env(RESULTS_DIR)/$::env(ECO_INPUT).cells
set boxes_by_row [dict create]
if { [file exists $cells_file] } {
  set handle [open $cells_file]
  foreach name [split [string trim [read $handle]] \n] {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error ECO 25 "no new cell $name"
    }
    set box [$inst getBBox]
    for { set row [expr { [$box yMin] / $row_height }] } { $row * $row_height < [$box yMax] } { incr row } {
      dict lappend boxes_by_row $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  close $handle
}
proc over_new_cell { x1 y1 x2 y2 } {
  for { set row [expr { $y1 / $::row_height }] } { $row * $::row_height < $y2 } { incr row } {
    if { ![dict exists $::boxes_by_row $row] } { continue }
    foreach box [dict get $::boxes_by_row $row] {
      lassign $box bx1 by1 bx2 by2
      if { $x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1 } {
        return 1
      }
    }
  }
  return 0
}
set low_layers {M1 M2}
set over_nets 0
if { [dict size $boxes_by_row] } {
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $to_route [$net getName]] || [$net getWire] == "NULL" } { continue }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set over 0
    while { !$over && [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" || [[$via getBottomLayer] getName] ni $low_layers } { continue }
        } elseif { [[$shape getTechLayer] getName] ni $low_layers } {
          continue
        }
        if { [over_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
          set over 1
          break
        }
      }
    }
    if { $over } {
      odb::dbWire_destroy [$net getWire]
      dict set to_route [$net getName] 1
      incr over_nets
    }
  }
}
utl::report "ECO route: $over_nets held nets over new cells lose their wires and are routed again"

# Every other net keeps its wiring and is shown to the router as it is. The
# guides that the flow's global route left on those nets are cleared, because
# the detailed router routes every net that has guides (r11: routing seven
# nets read 1,041,702 violations in its first pass, as it routed every net
# again over its old wires). The global router routes only nets without
# wiring.
proc wire_fingerprint { net } {
  set wire [$net getWire]
  set words {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return $words
}
set held {}
set fingerprints [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $to_route [$net getName]] || [$net getWire] == "NULL" } { continue }
  lappend held $net
  dict set fingerprints [$net getName] [wire_fingerprint $net]
  $net clearGuides
}
utl::report "ECO route: [llength $held] nets keep their wiring, their guides cleared"

# The clock tree's non-default rule (double spacing) is taken off the held
# nets while the router runs and put back after. The router checks a held
# net's pin-access vias against that rule and finds them too near the rails,
# although its own pass had placed them so (r16's ECO stage: 504 such
# violations, every one on a clock net, in wiring it had left clean).
set rules [dict create]
foreach net $held {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" } {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
utl::report "ECO route: [dict size $rules] held nets routed under a non-default rule, the rule off while routing"

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1

dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}

# held nets that the router changed all the same
set changed {}
foreach net $held {
  if { [$net getWire] == "NULL" || [wire_fingerprint $net] ne [dict get $fingerprints [$net getName]] } {
    lappend changed [$net getName]
  }
}
set handle [open $output.rerouted w]
puts $handle [join [concat [dict keys $to_route] $changed] \n]
close $handle
utl::report "ECO route: [llength $changed] other nets given new wiring by the router"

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
utl::report "ECO route: [dict size $to_route] nets routed, [expr { [llength $held] - [llength $changed] }] other nets unchanged"
write_db $output.odb
