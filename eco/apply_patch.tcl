# Functional patch on the routed database: the cells and nets that
# eco/patch_netlist.py derived from the new synthesis are added, endpoints are
# connected again and dead cells removed. New cells are legalized next to the
# cells they connect to, with every other cell locked, and fill comes out only
# where they land. New flops hang on the leaf of the nearest flop of their
# clock and follow it in its scan chain. Runs under the flow's `make run` in
# the ECO's own folder. Writes ECO_OUTPUT.odb, and ECO_OUTPUT.nets with the
# nets whose wiring must be made again.

package require json

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set block [ord::get_db_block]
set db [ord::get_db]
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

set handle [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $handle]]
close $handle

# start state
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# fill out, kept for later
set fill_masters $::env(FILL_CELLS)
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni $fill_masters } { continue }
  lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
remove_fillers

# nets whose wiring is made again
set touched [dict create]
proc touch { net } {
  if { $net != "NULL" && ![$net isSpecial] } {
    dict set ::touched [$net getName] 1
  }
}

# The patch names things as Verilog does; the database escapes brackets.
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net { name } {
  set net [$::block findNet [db_name $name]]
  if { $net == "NULL" } {
    utl::error ECO 1 "no net $name"
  }
  return $net
}

# new nets
foreach name [dict get $patch add_nets] {
  set name [db_name $name]
  if { [$block findNet $name] != "NULL" } {
    utl::error ECO 2 "net $name exists already"
  }
  touch [odb::dbNet_create $block $name]
}

# new cells; the special targets wait for placement
set new_cells {}
set given [dict create]
set deferred {}
set tie_count 0
lassign $::env(TIELO_CELL_AND_PORT) tie_low_master tie_low_pin
lassign $::env(TIEHI_CELL_AND_PORT) tie_high_master tie_high_pin
foreach cell [dict get $patch add_cells] {
  set name [db_name [dict get $cell name]]
  set master [$db findMaster [dict get $cell master]]
  if { $master == "NULL" } {
    utl::error ECO 3 "no master [dict get $cell master]"
  }
  if { [$block findInst $name] != "NULL" } {
    utl::error ECO 4 "cell $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  if { [dict exists $cell location] } {
    dict set given $name [dict get $cell location]
  }
  dict for {pin target} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error ECO 5 "$name has no pin $pin"
    }
    switch -glob -- $target {
      @const0 - @const1 {
        # one tie cell for each constant pin, placed beside it
        if { $target eq "@const0" } {
          set tie_master $tie_low_master
          set tie_pin $tie_low_pin
        } else {
          set tie_master $tie_high_master
          set tie_pin $tie_high_pin
        }
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] "eco_tie_$tie_count"]
        set tie_net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
        incr tie_count
        [$tie findITerm $tie_pin] connect $tie_net
        $iterm connect $tie_net
        lappend new_cells $tie
        touch $tie_net
      }
      @* {
        lappend deferred [list $inst $pin $target]
      }
      default {
        set net [find_net $target]
        $iterm connect $net
        touch $net
      }
    }
  }
}

# resized cells: a swap to the same outline and pins keeps the cell's wires,
# any other size is legalized again and its nets routed again
proc same_footprint { old new } {
  if { [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] } {
    return 0
  }
  foreach mterm [$new getMTerms] {
    set old_mterm [$old findMTerm [$mterm getName]]
    if { $old_mterm == "NULL" } { return 0 }
    set box [$mterm getBBox]
    set old_box [$old_mterm getBBox]
    if { [$box xMin] != [$old_box xMin] || [$box yMin] != [$old_box yMin]
         || [$box xMax] != [$old_box xMax] || [$box yMax] != [$old_box yMax] } {
      return 0
    }
  }
  return 1
}
set resized_cells {}
set swapped 0
if { [dict exists $patch resize] } {
  foreach change [dict get $patch resize] {
    set inst [$block findInst [db_name [dict get $change inst]]]
    if { $inst == "NULL" || [[$inst getMaster] getName] ne [dict get $change old_master] } {
      utl::error ECO 16 "no cell [dict get $change inst] of [dict get $change old_master]"
    }
    set old [$inst getMaster]
    set new [$db findMaster [dict get $change master]]
    set in_place [same_footprint $old $new]
    if { ![$inst swapMaster $new] } {
      utl::error ECO 17 "[dict get $change inst] could not take [dict get $change master]"
    }
    if { $in_place } {
      incr swapped
      continue
    }
    lappend resized_cells $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}

# endpoints connected again
set reconnected 0
foreach change [dict get $patch reconnect] {
  set inst [$block findInst [db_name [dict get $change inst]]]
  if { $inst == "NULL" } {
    utl::error ECO 6 "no cell [dict get $change inst]"
  }
  set iterm [$inst findITerm [dict get $change pin]]
  set old_net [$iterm getNet]
  set old_name [expr { $old_net == "NULL" ? "" : [$old_net getName] }]
  if { $old_name ne [db_name [dict get $change old_net]] } {
    utl::error ECO 7 "[dict get $change inst]/[dict get $change pin] is not on [dict get $change old_net]"
  }
  set net [find_net [dict get $change net]]
  if { $old_net != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  touch $old_net
  touch $net
  incr reconnected
}

# dead cells out, each one driving only other dead cells
set removed 0
set dead [dict create]
foreach name [dict get $patch remove_cells] {
  dict set dead [db_name $name] 1
}
foreach name [dict keys $dead] {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error ECO 8 "no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } { continue }
    if { [$iterm getIoType] == "OUTPUT" } {
      foreach load [$net getITerms] {
        if { ![dict exists $dead [[$load getInst] getName]] } {
          utl::error ECO 9 "$name still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      if { [llength [$net getBTerms]] } {
        utl::error ECO 9 "$name still drives a port"
      }
    }
    touch $net
  }
}
foreach name [dict keys $dead] {
  odb::dbInst_destroy [$block findInst $name]
  incr removed
}
set nets_removed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } { continue }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}

# target place of a cell: the centre of the cells it connects to
proc pin_centre { inst } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } { continue }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell == $inst || [$cell getPlacementStatus] eq "NONE" } { continue }
      lassign [$cell getLocation] x y
      set sum_x [expr { $sum_x + $x + [[$cell getMaster] getWidth] / 2 }]
      set sum_y [expr { $sum_y + $y + [[$cell getMaster] getHeight] / 2 }]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
      set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# Cells whose only neighbours are new take their place from the cells placed
# before them, so a few passes are made.
set unplaced $new_cells
for { set pass 0 } { $pass < 8 && [llength $unplaced] } { incr pass } {
  set left {}
  foreach inst $unplaced {
    if { [dict exists $given [$inst getName]] } {
      set centre [dict get $given [$inst getName]]
    } else {
      set centre [pin_centre $inst]
    }
    if { $centre eq {} } {
      lappend left $inst
      continue
    }
    lassign $centre x y
    set master [$inst getMaster]
    $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if { [llength $unplaced] } {
  utl::error ECO 11 "[llength $unplaced] new cells connect to nothing placed"
}

# legalization: only new cells move
set held {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && $inst ni $resized_cells } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# clock and scan of new flops: the nearest flop of the same clock edge whose
# clock comes from a tree buffer lends its leaf and its scan enable, and the
# new flop follows it in its chain. A flop that is a synchronizer's first
# stage, or whose chain successor is not a scan input on its own output net,
# lends nothing.
proc successor { flop } {
  set output [[$flop findITerm QN] getNet]
  if { $output == "NULL" } { return "NULL" }
  foreach iterm [$output getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [[$iterm getMTerm] getName] eq "SI" || ([string match DLL* [$master getName]] && [[$iterm getMTerm] getName] eq "D")
         || [string match scan_out_buffer_* [[$iterm getInst] getName]] } {
      return $iterm
    }
  }
  return "NULL"
}

# the leaf buffer of a flop whose clock comes from the core_clk port through
# tree buffers alone; a leaf behind a clock gate lends nothing
proc leaf_buffer { flop } {
  set net [[$flop findITerm CLK] getNet]
  set leaf "NULL"
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [expr { [$bterm getName] eq "core_clk" ? $leaf : "NULL" }]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } { set driver [$iterm getInst] }
    }
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      return "NULL"
    }
    if { $leaf == "NULL" } { set leaf $driver }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

set lenders {}
set new_names [lmap cell $new_cells { $cell getName }]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDFH* $master] || [$inst getName] in $new_names } { continue }
  if { [string match $::env(SYNC_FIRST_STAGES) [$inst getName]] } { continue }
  set buffer [leaf_buffer $inst]
  if { $buffer == "NULL" || [successor $inst] == "NULL" } { continue }
  lappend lenders $inst
}
utl::report "ECO: [llength $lenders] flops may lend a leaf and a chain place"

set clock_targets {}
foreach item $deferred {
  lassign $item inst pin target
  dict lappend clock_targets [$inst getName] [list $pin $target]
}
set leaf_loads [dict create]
set spliced 0
dict for {name pins} $clock_targets {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 0
  foreach lender $lenders {
    set leaf [[[$lender findITerm CLK] getNet] getName]
    if { [dict exists $leaf_loads $leaf] && [dict get $leaf_loads $leaf] >= 2 } { continue }
    lassign [$lender getLocation] lx ly
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $lender
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error ECO 12 "no flop to lend $name a leaf"
  }
  set lenders [lsearch -all -inline -not -exact $lenders $best]
  set leaf_net [[$best findITerm CLK] getNet]
  dict incr leaf_loads [$leaf_net getName]
  foreach item $pins {
    lassign $item pin target
    set iterm [$inst findITerm $pin]
    switch -- $target {
      @clock:core_clk {
        $iterm connect $leaf_net
        touch $leaf_net
      }
      @scan_en {
        set enable [[$best findITerm SE] getNet]
        $iterm connect $enable
        touch $enable
      }
      @scan_in {
        # A.QN -> next becomes A.QN -> new.SI, new.QN -> next
        set next [successor $best]
        set chain_net [[$best findITerm QN] getNet]
        set output_net [[$inst findITerm QN] getNet]
        if { $output_net == "NULL" } {
          set output_net [odb::dbNet_create $block "${name}_scan_q"]
          [$inst findITerm QN] connect $output_net
        }
        $next disconnect
        $next connect $output_net
        $iterm connect $chain_net
        touch $chain_net
        touch $output_net
        incr spliced
      }
      default {
        utl::error ECO 13 "unknown target $target on $name/$pin"
      }
    }
  }
  utl::report "ECO: $name on leaf [$leaf_net getName] after [$best getName], [expr { $best_distance / 1000.0 }] um away"
}

# fill back where no new cell landed, and new fill in what is left
set boxes {}
foreach inst [concat $new_cells $resized_cells] {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_removed {}
set fill_kept 0
foreach filler $fillers {
  lassign $filler name master x y orient status
  set fill_master [$db findMaster $master]
  set x2 [expr { $x + [$fill_master getWidth] }]
  set y2 [expr { $y + [$fill_master getHeight] }]
  set covered 0
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if { $x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1 } {
      set covered 1
      break
    }
  }
  if { $covered } {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $fill_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr fill_kept
}
# The gaps that a removed filler leaves beside new cells are filled again,
# widest master first. filler_placement would fill over the kept fillers.
set fill_widths {}
foreach master $fill_masters {
  lappend fill_widths [list [[$db findMaster $master] getWidth] $master]
}
set fill_widths [lsort -integer -decreasing -index 0 $fill_widths]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_added 0
set fill_name 0
foreach filler $fillers {
  lassign $filler name master x y orient status
  if { $name ni $fill_removed } { continue }
  set x2 [expr { $x + [[$db findMaster $master] getWidth] }]
  set y2 [expr { $y + [[$db findMaster $master] getHeight] }]
  # free intervals of the filler's span
  set free [list [list $x $x2]]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if { !($y < $by2 && $y2 > $by1) } { continue }
    set next {}
    foreach interval $free {
      lassign $interval fx1 fx2
      if { $bx2 <= $fx1 || $bx1 >= $fx2 } {
        lappend next $interval
        continue
      }
      if { $bx1 > $fx1 } { lappend next [list $fx1 $bx1] }
      if { $bx2 < $fx2 } { lappend next [list $bx2 $fx2] }
    }
    set free $next
  }
  foreach interval $free {
    lassign $interval fx1 fx2
    while { $fx2 - $fx1 >= $site_width } {
      foreach entry $fill_widths {
        lassign $entry width fill_master
        if { $width <= $fx2 - $fx1 } { break }
      }
      while { [$block findInst "ECO_FILL_$fill_name"] != "NULL" || [dict exists $before "ECO_FILL_$fill_name"] } {
        incr fill_name
      }
      set inst [odb::dbInst_create $block [$db findMaster $fill_master] "ECO_FILL_$fill_name"]
      $inst setOrient $orient
      $inst setLocation $fx1 $y
      $inst setPlacementStatus $status
      incr fill_added
      set fx1 [expr { $fx1 + $width }]
    }
  }
}
global_connect
check_placement -verbose

# what moved
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } { continue }
  lassign [dict get $before $name] master location orient
  if { $inst in $resized_cells } { continue }
  if { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
    incr moved
    utl::warn ECO 14 "$name moved"
  }
  if { $master ne [[$inst getMaster] getName] } { incr resized }
}
if { $moved } {
  utl::error ECO 15 "$moved cells of the start moved"
}

# every start cell that is gone: fill under new cells and dead logic
set handle [open $output.removed w]
foreach name [concat $fill_removed [dict keys $dead]] {
  puts $handle [string map {\\[ [ \\] ]} $name]
}
close $handle

# nets to route: every touched net that still exists and has two pins or more
set routed {}
dict for {name dummy} $touched {
  set net [$block findNet $name]
  if { $net == "NULL" } { continue }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } { continue }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend routed $name
}
set handle [open $output.nets w]
puts $handle [join [lsort $routed] \n]
close $handle

# new and resized cells, whose pins the router must reach
set handle [open $output.cells w]
puts $handle [join [lsort [lmap inst [concat $new_cells $resized_cells] { $inst getName }]] \n]
close $handle

utl::report "ECO patch: [llength $new_cells] cells added ($tie_count ties), $removed removed, $swapped swapped in place, [llength $resized_cells] resized, $reconnected pins connected again, $spliced flops spliced into chains"
utl::report "ECO patch: [llength $fill_removed] fill cells removed under new cells, $fill_kept kept, $fill_added added in the gaps, $nets_removed nets removed, [llength $routed] nets to route"
write_db $output.odb
