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
utl::report "ECO route: [dict size $to_route] nets to route"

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

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1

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
