# Routing congestion of the global route, one row per GCell, for the congestion picture
#   CONGESTION_ODB=build/flow/results/5_1_grt.odb CONGESTION_TILES=build/congestion/tiles.csv \
#   CONGESTION_OUTLINES=build/congestion/outlines.csv openroad -threads 2 -no_init -exit scripts/congestion_map.tcl

proc congestion_fail { text } {
  puts "CONGESTION FAIL: $text"
  exit 1
}

foreach name {CONGESTION_ODB CONGESTION_TILES CONGESTION_OUTLINES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    congestion_fail "$name is not set"
  }
}
set database $::env(CONGESTION_ODB)
if { ![file readable $database] } {
  congestion_fail "no database at $database"
}
if { [catch { read_db $database } message] } {
  congestion_fail "can't read $database: $message"
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  congestion_fail "$database holds no block"
}
set tech [ord::get_db_tech]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# The grid saved with the database is cleared, so that every figure below
# comes from the route made here.
set grid [$block getGCellGrid]
if { $grid != "NULL" } {
  $grid resetGrid
}

# global route with the flow's settings
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
# An overflowing route is kept, because that is when the map is wanted.
if { [catch { global_route -congestion_iterations 30 -allow_congestion -verbose } message] } {
  congestion_fail "global_route on $database: $message"
}

# The global router stores its capacity and usage per GCell and layer in the
# database's dbGCellGrid, which is read here with getCapacity and getUsage.
set grid [$block getGCellGrid]
if { $grid == "NULL" } {
  congestion_fail "global_route left no GCell grid in $database"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
if { $columns == 0 || $rows == 0 } {
  congestion_fail "global_route left an empty GCell grid ($columns x $rows)"
}
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  if { $layer == "NULL" } {
    congestion_fail "no layer $name"
  }
  lappend layers $layer
}

# SRAM outlines and obstructed layers
# The router counts tracks under an obstruction as used, so an SRAM reads as
# full on M2-M4 with no wire over it, and so does a GCell that overlaps its
# edge by a sliver. Those layers are left out of every GCell that overlaps an
# SRAM. The fakeram obstructions cover the whole macro, so the instance box
# stands for them.
set outlines [open $::env(CONGESTION_OUTLINES) w]
puts $outlines "die,,[expr {[$die xMin] / $dbu}],[expr {[$die yMin] / $dbu}],[expr {[$die xMax] / $dbu}],[expr {[$die yMax] / $dbu}]"
set obstructed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  puts $outlines "sram,[$inst getName],[expr {[$box xMin] / $dbu}],[expr {[$box yMin] / $dbu}],[expr {[$box xMax] / $dbu}],[expr {[$box yMax] / $dbu}]"
  set blocked {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if { $layer != "NULL" && $layer in $layers && $layer ni $blocked } {
      lappend blocked $layer
    }
  }
  for { set i 0 } { $i < $columns } { incr i } {
    if { [lindex $grid_x $i+1] <= [$box xMin] || [lindex $grid_x $i] >= [$box xMax] } {
      continue
    }
    for { set j 0 } { $j < $rows } { incr j } {
      if { [lindex $grid_y $j+1] > [$box yMin] && [lindex $grid_y $j] < [$box yMax] } {
        dict lappend obstructed "$i,$j" {*}$blocked
      }
    }
  }
}
close $outlines

# tile count, worst tile and tiles over 90%, for the die and for the area outside the SRAMs
set tallies [dict create]
foreach area {die outside} {
  dict set tallies $area [dict create count 0 worst -1.0 place "" over_90 0]
}

proc tally { area congestion location } {
  dict with ::tallies $area {
    incr count
    if { $congestion > $worst } {
      set worst $congestion
      set place $location
    }
    if { $congestion > 90.0 } {
      incr over_90
    }
  }
}

# Usage over capacity per GCell
# Usage includes blocked tracks (the 0.25 layer adjustment, power straps), as
# in OpenROAD's own heat map, so an empty GCell reads about 25% and a GCell
# under a strap can read 100% with no wire in it. The picture shows the larger
# of the horizontal and vertical figures.
set tiles [open $::env(CONGESTION_TILES) w]
puts $tiles "x0,y0,x1,y1,horizontal,vertical,congestion,worst_layer,worst_layer_usage,sram"
set total_capacity 0.0
set total_usage 0.0
for { set i 0 } { $i < $columns } { incr i } {
  for { set j 0 } { $j < $rows } { incr j } {
    set sram [dict exists $obstructed "$i,$j"]
    set skipped {}
    if { $sram } {
      set skipped [dict get $obstructed "$i,$j"]
    }
    set sums [dict create HORIZONTAL {0.0 0.0} VERTICAL {0.0 0.0}]
    set worst_layer ""
    set worst_layer_usage 0.0
    foreach layer $layers {
      if { $layer in $skipped } {
        continue
      }
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      set total_capacity [expr { $total_capacity + $capacity }]
      set total_usage [expr { $total_usage + $usage }]
      if { $capacity <= 0 } {
        continue
      }
      lassign [dict get $sums [$layer getDirection]] direction_capacity direction_usage
      dict set sums [$layer getDirection] [list [expr { $direction_capacity + $capacity }] [expr { $direction_usage + $usage }]]
      set layer_usage [expr { 100.0 * $usage / $capacity }]
      if { $worst_layer eq "" || $layer_usage > $worst_layer_usage } {
        set worst_layer [$layer getName]
        set worst_layer_usage $layer_usage
      }
    }
    set percentages {}
    foreach direction {HORIZONTAL VERTICAL} {
      lassign [dict get $sums $direction] capacity usage
      lappend percentages [expr { $capacity > 0 ? 100.0 * $usage / $capacity : 0.0 }]
    }
    lassign $percentages horizontal vertical
    set congestion [expr { max($horizontal, $vertical) }]

    set x0 [expr { [lindex $grid_x $i] / $dbu }]
    set y0 [expr { [lindex $grid_y $j] / $dbu }]
    set x1 [expr { [lindex $grid_x $i+1] / $dbu }]
    set y1 [expr { [lindex $grid_y $j+1] / $dbu }]
    puts $tiles [format "%.3f,%.3f,%.3f,%.3f,%.1f,%.1f,%.1f,%s,%.1f,%d" $x0 $y0 $x1 $y1 \
      $horizontal $vertical $congestion $worst_layer $worst_layer_usage $sram]
    set place [format "%.1f, %.1f" [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
    tally die $congestion $place
    if { !$sram } {
      tally outside $congestion $place
    }
  }
}
close $tiles

if { $total_capacity <= 0 || $total_usage <= 0 } {
  congestion_fail "global_route left no capacity or usage in the GCell grid of $database"
}
if { [dict get $tallies die count] == 0 } {
  congestion_fail "no tile written to $::env(CONGESTION_TILES)"
}
dict with tallies die {
  puts [format "CONGESTION tiles %d, worst usage %.1f%% at (%s), tiles over 90%%: %d" $count $worst $place $over_90]
}
dict with tallies outside {
  puts [format "CONGESTION outside the SRAMs: tiles %d, worst usage %.1f%% at (%s), tiles over 90%%: %d" $count $worst $place $over_90]
}
puts "CONGESTION grid $columns x $rows GCells, database $database"
exit 0
