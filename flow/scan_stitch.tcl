# Stitch SCAN_CHAINS chains: first by location after global placement, then
# again after the clock tree (flow/scan_restitch.tcl sets ::scan_restitch).
# Flops are ordered by clock root (rx_clk0..3, core_clk, ring_clk), falling-edge
# flops ahead of rising-edge ones. After global placement they follow
# serpentine bands from north to south. After the tree they follow their
# leaf's clock arrival, latest first, in steps of SCAN_ARRIVAL_STEP ps, and
# within one step the leaves and then their flops follow serpentine bands;
# so a shift path goes to a flop clocked no later than its own, give or take
# one step, and needs no hold buffer.
# Each chain takes an equal share of the core_clk flops and of the others. A DLLx1 lockup latch, clocked by the
# launching flop's clock, sits wherever a chain changes clock. SDFH has only QN,
# so every stage inverts. No chain may end on a synchronizer's first stage or
# leave one into a lockup latch, because that stage must feed only the next
# synchronizer flop outside shift.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set sync_first_pattern $::env(SYNC_FIRST_STAGES)
set domain_order {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk ring_clk}
set band [expr { 10.0 * $dbu }]

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return "NULL"
}

# clock port and polarity behind clock gates, buffers and inverters
proc clock_root { iterm } {
  set inverted 0
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver [driver_iterm $net]
    if { $driver == "NULL" } { break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|CKINVDC|INV)} $master -> kind] } {
      if { [string match *INV* $kind] } { set inverted [expr { !$inverted }] }
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 30 "no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# a new net; a name already taken gets a suffix
proc new_net { block name } {
  set unique $name
  for { set index 1 } { [$block findNet $unique] != "NULL" } { incr index } {
    set unique "${name}_$index"
  }
  return [odb::dbNet_create $block $unique]
}

proc output_net { iterm name } {
  upvar block block
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [new_net $block $name]
    $iterm connect $net
  }
  return $net
}

proc remove_if_unused { inst } {
  set block [$inst getBlock]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] != "NULL" } {
      if { [$iterm getIoType] == "OUTPUT" } {
        return
      }
      set net [$iterm getNet]
      $iterm disconnect
      if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
}

proc pin_location { port } {
  set box [$port getBBox]
  set core [[$port getBlock] getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - 1000) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - 1000) }]
  return [list $x $y]
}

proc place_near { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc vt_of { inst } {
  regexp {_(L|R|SL)$} [[$inst getMaster] getName] -> vt
  return $vt
}

set restitch [expr { [info exists ::scan_restitch] && $::scan_restitch }]

# serpentine key of a point: band from north to south, then along the band
proc serpentine { x y band } {
  set row_band [expr { int(-$y / $band) }]
  set x [expr { int($x) }]
  return [list $row_band [expr { $row_band % 2 ? -$x : $x }]]
}

# scan flops with their domain and place; after the tree also their leaf
# (the clock net at the pin) and its mean arrival, in steps
set flops {}
set leaf_arrivals [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^SDF([HL])x} $master_name -> edge] } { continue }
  lassign [clock_root [$inst findITerm CLK]] root inverted
  set domain [lsearch -exact $domain_order $root]
  if { $domain < 0 } {
    utl::error FLW 31 "scan flop [$inst getName] is clocked from $root"
  }
  set falling [expr { ($edge eq "L") != $inverted }]
  lassign [$inst getLocation] x y
  lassign [serpentine $x $y $band] row_band along
  set leaf ""
  if { $restitch } {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      utl::error FLW 37 "no clock arrival at [$inst getName]/CLK"
    }
    dict lappend leaf_arrivals $leaf [list $arrival $x $y]
  }
  lappend flops [list $domain [expr { !$falling }] 0 0 0 $row_band $along [$inst getName] $root $leaf]
}
if { $restitch } {
  # each leaf: mean arrival step (latest first) and the serpentine key of its centroid
  set leaf_keys [dict create]
  set step $::env(SCAN_ARRIVAL_STEP)
  set leaf_band [expr { 2 * $band }]
  dict for {leaf entries} $leaf_arrivals {
    set sum_arrival 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
      lassign $entry arrival x y
      set sum_arrival [expr { $sum_arrival + $arrival }]
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $entries]
    set level [expr { -int(floor($sum_arrival / $count / $step)) }]
    dict set leaf_keys $leaf [list $level {*}[serpentine [expr { $sum_x / $count }] [expr { $sum_y / $count }] $leaf_band]]
  }
  set keyed {}
  foreach record $flops {
    lassign [dict get $leaf_keys [lindex $record 9]] level leaf_row leaf_along
    lappend keyed [lreplace $record 2 4 $level $leaf_row $leaf_along]
  }
  set flops $keyed
}
foreach index {6 5 4 3 2 1 0} {
  set flops [lsort -integer -index $index $flops]
}
set total [llength $flops]

# Every chain starts and ends on core_clk flops, so that the scan ports are
# core_clk ports in both modes; the other clocks' flops sit in the middle.
set core_domain [lsearch -exact $domain_order core_clk]
set core_flops {}
set other_flops {}
foreach record $flops {
  if { [lindex $record 0] == $core_domain } {
    lappend core_flops $record
  } else {
    lappend other_flops $record
  }
}
set core_total [llength $core_flops]
set other_total [llength $other_flops]
if { $core_total < 2 * $chain_count } {
  utl::error FLW 32 "only $core_total core_clk scan flops"
}

proc is_sync_first { record pattern } {
  return [string match $pattern [lindex $record 7]]
}

# a synchronizer's first stage may not end a chain or face a lockup latch
proc clear_boundaries { chain pattern } {
  set last [expr { [llength $chain] - 1 }]
  for { set position $last } { $position >= 0 } { incr position -1 } {
    set record [lindex $chain $position]
    set boundary [expr { $position == $last ||
      [lindex $chain [expr { $position + 1 }] 0] != [lindex $record 0] }]
    if { !$boundary || ![is_sync_first $record $pattern] } { continue }
    for { set other [expr { $position - 1 }] } { $other >= 0 } { incr other -1 } {
      set candidate [lindex $chain $other]
      if { [lindex $candidate 0] == [lindex $record 0] && ![is_sync_first $candidate $pattern] } {
        lset chain $position $candidate
        lset chain $other $record
        break
      }
    }
    if { $other < 0 } {
      utl::error FLW 33 "no flop can replace synchronizer stage [lindex $record 7] at a chain boundary"
    }
  }
  return $chain
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockups 0
set report [open $::env(REPORTS_DIR)/[expr { $restitch ? "4_scan_chains.txt" : "3_scan_chains.txt" }] w]
for { set chain_index 0 } { $chain_index < $chain_count } { incr chain_index } {
  set core_first [expr { $chain_index * $core_total / $chain_count }]
  set core_last [expr { ($chain_index + 1) * $core_total / $chain_count - 1 }]
  set core_part [lrange $core_flops $core_first $core_last]
  set other_first [expr { $chain_index * $other_total / $chain_count }]
  set other_last [expr { ($chain_index + 1) * $other_total / $chain_count - 1 }]
  set half [expr { [llength $core_part] / 2 }]
  set chain [concat [lrange $core_part 0 [expr { $half - 1 }]] \
    [lrange $other_flops $other_first $other_last] [lrange $core_part $half end]]
  set chain [clear_boundaries $chain $sync_first_pattern]

  # scan_in port through a buffer to the first flop; a restitch keeps the buffer
  set port [$block findBTerm "scan_in\[$chain_index\]"]
  if { $restitch } {
    set buffer [$block findInst "scan_in_buffer_$chain_index"]
    if { $buffer == "NULL" } {
      utl::error FLW 38 "no scan_in_buffer_$chain_index to restitch from"
    }
    set previous_net [[$buffer findITerm Y] getNet]
  } else {
    set port_net [$port getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain_index"]
    [$buffer findITerm A] connect $port_net
    set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain_index"]
    [$buffer findITerm Y] connect $previous_net
    place_near $buffer {*}[pin_location $port]
  }

  set previous_inst "NULL"
  set previous_domain -1
  foreach record $chain {
    set inst [$block findInst [lindex $record 7]]
    set domain [lindex $record 0]
    if { $previous_inst != "NULL" && $domain != $previous_domain } {
      set latch_master [$db findMaster "DLLx1_ASAP7_75t_[vt_of $previous_inst]"]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [new_net $block "scan_lockup_out_$lockups"]
      [$latch findITerm Q] connect $previous_net
      lassign [$previous_inst getLocation] x y
      place_near $latch $x $y
      puts $report "chain $chain_index lockup scan_lockup_$lockups after [$previous_inst getName]"
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] != "NULL" } {
      utl::error FLW 34 "[$inst getName]/SI is already connected"
    }
    $scan_input connect $previous_net
    set previous_net [output_net [$inst findITerm QN] "[$inst getName]_scan_out"]
    set previous_inst $inst
    set previous_domain $domain
  }

  # a restitch joins the last flop to the buffer that drives scan_out
  if { $restitch } {
    set buffer [$block findInst "scan_out_buffer_$chain_index"]
    if { $buffer == "NULL" } {
      utl::error FLW 39 "no scan_out_buffer_$chain_index to restitch to"
    }
    [$buffer findITerm A] connect $previous_net
    puts $report "chain $chain_index length [llength $chain] from [lindex $chain 0 7] to [lindex $chain end 7]"
    continue
  }

  # last flop to scan_out through a buffer; the RTL's tie-low driver goes
  set port [$block findBTerm "scan_out\[$chain_index\]"]
  set port_net [$port getNet]
  set driver [driver_iterm $port_net]
  while { $driver != "NULL" } {
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if { [string match TIE* $driver_master] } {
      $driver disconnect
      remove_if_unused $driver_inst
    } elseif { [string match BUF* $driver_master] } {
      set tie [driver_iterm [[$driver_inst findITerm A] getNet]]
      if { $tie == "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]] } {
        utl::error FLW 36 "scan_out\[$chain_index\] is buffered from a signal"
      }
      [$driver_inst findITerm A] disconnect
      $driver disconnect
      remove_if_unused $driver_inst
      remove_if_unused [$tie getInst]
    } else {
      utl::error FLW 35 "scan_out\[$chain_index\] is driven by [$driver_inst getName]"
    }
    set driver [driver_iterm $port_net]
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $port_net
  place_near $buffer {*}[pin_location $port]

  puts $report "chain $chain_index length [llength $chain] from [lindex $chain 0 7] to [lindex $chain end 7]"
}
close $report
global_connect
utl::report "Scan: $total flops in $chain_count chains, $lockups lockup latches"
