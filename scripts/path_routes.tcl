# Worst setup paths on a routed database, and the routing of each net on them
#   CHECK_ODB=... CHECK_CORNER=SS [PATH_COUNT=13] [PATH_FROM=pattern] openroad -threads 4 -no_init -exit scripts/path_routes.tcl

set check_name PATH_ROUTES
source [file join [file dirname [info script]] load_routed.tcl]

set corner [check_setting CHECK_CORNER SS]
set path_count [check_setting PATH_COUNT 13]
set block [load_database]
load_timing $block $corner

set from_args {}
set from_pattern [check_setting PATH_FROM ""]
if { $from_pattern ne "" } {
  set from_args [list -from [get_cells $from_pattern]]
}

report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  {*}$from_args -format end -digits 1
report_checks -path_delay max -group_path_count 1 {*}$from_args \
  -fields {slew cap fanout input_pins} -digits 1

# routing of every net on the worst path
set dbu [$block getDbUnitsPerMicron]
set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 {*}$from_args] 0]
if { $path_end eq "" } {
  check_fail "no setup path found"
}
set nets {}
foreach pin [[$path_end path] pins] {
  set net [$pin net]
  if { $net eq "NULL" || $net eq "" } { continue }
  set db_net [sta::sta_to_db_net $net]
  if { $db_net eq "NULL" || $db_net eq "" } {
    check_fail "net [get_full_name $net] is not in the database"
  }
  if { [lsearch -exact $nets $db_net] < 0 } {
    lappend nets $db_net
  }
}
puts [format "%-60s %6s %8s %8s %6s  %s" net fanout "wire um" "hpwl um" ratio layers]
foreach net $nets {
  set name [$net getName]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if { $ok } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set hpwl 0.0
  if { [llength $xs] > 1 } {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr { double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu }]
  }

  # wire length by layer, from the routed shapes
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    check_fail "net $name has no detailed routing"
  }
  set by_layer [dict create]
  set total 0.0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } { continue }
      set layer [[$shape getTechLayer] getName]
      set length [expr { double(max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])) / $dbu }]
      if { ![dict exists $by_layer $layer] } {
        dict set by_layer $layer 0.0
      }
      dict set by_layer $layer [expr { [dict get $by_layer $layer] + $length }]
      set total [expr { $total + $length }]
    }
  }
  set layers {}
  dict for {layer length} $by_layer {
    lappend layers [format "%s %.1f" $layer $length]
  }
  set ratio [expr { $hpwl > 0 ? $total / $hpwl : 0.0 }]
  puts [format "%-60s %6d %8.1f %8.1f %6.2f  %s" $name [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }] \
    $total $hpwl $ratio [join $layers ", "]]
}
