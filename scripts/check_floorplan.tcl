# Floorplan, pin, macro, scan and layer targets of rupert_trg, held to a placed
# database (CHECK_ODB) and the flow settings (CHECK_CONFIG). Prints each figure;
# exits 1 on a miss or on anything it can't read.
#   openroad -no_init -exit scripts/check_floorplan.tcl

set misses 0

proc miss { name text } {
  global misses
  puts "MISS $name: $text"
  incr misses
}

proc figure { name value target ok } {
  puts [format "%-6s %-28s %-14s %s" [expr { $ok ? "ok" : "MISS" }] $name $value $target]
  if { !$ok } {
    global misses
    incr misses
  }
}

proc fail { text } {
  puts "CHECK FAILED: $text"
  exit 1
}

foreach variable {CHECK_ODB CHECK_CONFIG} {
  if { ![info exists ::env($variable)] || ![file readable $::env($variable)] } {
    fail "$variable is not set or not readable"
  }
}

# flow settings
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $config
foreach key {MAX_ROUTING_LAYER CORE_WIDTH CORE_HEIGHT DIE_MARGIN CORE_TARGET_UTILIZATION CORE_TARGET_ASPECT MACRO_ROWS_HALO_X
             MACRO_ROWS_HALO_Y MACRO_CHANNEL SCAN_CHAINS SYNC_FIRST_STAGES} {
  if { ![dict exists $settings $key] } {
    fail "$key is missing from $::env(CHECK_CONFIG)"
  }
}
proc setting { key } {
  global settings
  return [dict get $settings $key]
}

# database
if { [catch { read_db $::env(CHECK_ODB) } message] } {
  fail "can't read $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  fail "$::env(CHECK_ODB) holds no block"
}
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um { value } {
  global dbu
  return [expr { $value / $dbu }]
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline: the fixed core, the pin margin on every side, and the die area goal
# of the locked limits
set limits_path [file join [file dirname [file dirname [file normalize [info script]]]] signoff rupert_trg.limits.toml]
if { ![file readable $limits_path] } {
  fail "can't read $limits_path"
}
set limits_file [open $limits_path]
set limits [read $limits_file]
close $limits_file
if { ![regexp {figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([0-9.]+)} $limits -> die_area_max] } {
  fail "no die_area_um2 goal in $limits_path"
}
set core_ok [expr { abs($core_width - [setting CORE_WIDTH]) < 0.001 && abs($core_height - [setting CORE_HEIGHT]) < 0.001 }]
figure core_outline_um "[format %.3f $core_width] x [format %.3f $core_height]" \
  "[setting CORE_WIDTH] x [setting CORE_HEIGHT]" $core_ok
set margin [setting DIE_MARGIN]
set margin_ok 1
foreach {inner outer} [list [$core xMin] [$die xMin] [$core yMin] [$die yMin]] {
  if { abs([um [expr { $inner - $outer }]] - $margin) > 0.001 } { set margin_ok 0 }
}
foreach {inner outer} [list [$core xMax] [$die xMax] [$core yMax] [$die yMax]] {
  if { abs([um [expr { $outer - $inner }]] - $margin) > 0.001 } { set margin_ok 0 }
}
figure die_margin_um [format %.3f [um [expr { [$core xMin] - [$die xMin] }]]] "$margin each side" $margin_ok
set die_area [expr { [um [$die dx]] * [um [$die dy]] }]
figure die_area_um2 [format %.0f $die_area] "<= $die_area_max" [expr { $die_area <= $die_area_max }]

# routing layers
set top_layer [setting MAX_ROUTING_LAYER]
figure max_routing_layer $top_layer M7 [expr { $top_layer eq "M7" }]
set highest 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr { max($highest, [[$box getTechLayer] getRoutingLevel]) }]
    }
  }
}
figure signal_pin_top_level "M$highest" "<= M7" [expr { $highest > 0 && $highest <= 7 }]
set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    miss supply_$net_name "no $net_name net"
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
figure supply_pin_layers [join $supply_layers ,] M9 [expr { $supply_layers eq "M9" }]

# utilization and aspect
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] } {
    continue
  }
  set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
  incr cells
}
set utilization [expr { 100.0 * $area / ($core_width * $core_height) }]
set target [setting CORE_TARGET_UTILIZATION]
puts [format "       %-28s %-14s" instances $cells]
puts [format "       %-28s %-14s" core_um "[format %.2f $core_width] x [format %.2f $core_height]"]
figure utilization_pct [format %.1f $utilization] "$target +-2" [expr { abs($utilization - $target) <= 2.0 }]
set aspect [expr { $core_width / $core_height }]
figure aspect [format %.3f $aspect] "[setting CORE_TARGET_ASPECT] +-0.05" \
  [expr { abs($aspect - [setting CORE_TARGET_ASPECT]) <= 0.05 }]

# SRAMs: rows, orientation, channels, halos
set halo_x [expr { round([setting MACRO_ROWS_HALO_X] * $dbu) }]
set halo_y [expr { round([setting MACRO_ROWS_HALO_Y] * $dbu) }]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    lappend srams $inst
  }
}
figure sram_count [llength $srams] 10 [expr { [llength $srams] == 10 }]
set north {}
set south {}
set east_third [expr { [$core xMin] + [$core dx] / 3.0 }]
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    miss sram_fixed "$name is [$inst getPlacementStatus]"
  }
  if { [regexp {u_template_ram|u_log_ram0} $name] } {
    lappend north [list [$box xMin] $inst]
    if { [$box yMax] != [$core yMax] } {
      miss sram_north_flush "$name top at [um [$box yMax]], core top at [um [$core yMax]]"
    }
  } elseif { [regexp {u_trend_ram|u_log_ram1} $name] } {
    lappend south [list [$box xMin] $inst]
    if { [$box yMin] != [$core yMin] } {
      miss sram_south_flush "$name bottom at [um [$box yMin]], core bottom at [um [$core yMin]]"
    }
  } else {
    miss sram_name "$name belongs to no row"
  }
  if { [$box xMin] < $east_third || [$box xMax] > [$core xMax] } {
    miss sram_east "$name spans x [um [$box xMin]] to [um [$box xMax]], east two thirds from [um $east_third]"
  }

  # pins face west, into the channel
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  if { [$pin_box xMin] != [$box xMin] } {
    miss sram_pins_west "$name ([$inst getOrient]) has its pins off the west edge"
  }

  # halo: no row and no cell within it
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x &&
         [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y } {
      miss sram_halo_rows "row [$row getName] enters the halo of $name"
      break
    }
  }
}
puts [format "%-6s %-28s %-14s %s" "" sram_rows "[llength $north] north, [llength $south] south" "5, 5"]
if { [llength $north] != 5 || [llength $south] != 5 } {
  miss sram_rows "rows of [llength $north] and [llength $south]"
}

set channel_target [setting MACRO_CHANNEL]
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    lappend soft_blockages [$blockage getBBox]
  }
}
set channels {}
foreach row [list $north $south] {
  set row [lsort -integer -index 0 $row]
  for { set index 1 } { $index < [llength $row] } { incr index } {
    set west [[lindex $row [expr { $index - 1 }] 1] getBBox]
    set east [[lindex $row $index 1] getBBox]
    set gap [um [expr { [$east xMin] - [$west xMax] }]]
    lappend channels [format %.2f $gap]
    if { abs($gap - $channel_target) > 0.1 } {
      miss sram_channel "[format %.2f $gap] um between [[lindex $row [expr { $index - 1 }] 1] getName] and [[lindex $row $index 1] getName]"
    }
    set covered 0
    foreach soft $soft_blockages {
      if { [$soft xMin] >= [$west xMax] && [$soft xMax] <= [$east xMin] &&
           [$soft yMin] <= [$west yMin] && [$soft yMax] >= [$west yMax] } {
        set covered 1
      }
    }
    if { !$covered } {
      miss sram_channel_blockage "no soft blockage between [[lindex $row [expr { $index - 1 }] 1] getName] and [[lindex $row $index 1] getName]"
    }
  }
}
puts [format "%-6s %-28s %-14s %s" "" sram_channels_um [lsort -unique $channels] $channel_target]

# cells kept out of every SRAM halo
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } { continue }
  set box [$inst getBBox]
  foreach sram $srams {
    set sram_box [$sram getBBox]
    if { [$box xMin] < [$sram_box xMax] + $halo_x && [$box xMax] > [$sram_box xMin] - $halo_x &&
         [$box yMin] < [$sram_box yMax] + $halo_y && [$box yMax] > [$sram_box yMin] - $halo_y } {
      incr intruders
    }
  }
}
figure cells_in_sram_halos $intruders 0 [expr { $intruders == 0 }]

# pins
proc pin_box { name } {
  global block
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    miss pins "no port $name"
    return ""
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE" } {
    miss pins "$name is not placed"
    return ""
  }
  return [[lindex $bpins 0] getBBox]
}
proc on_side { name side } {
  global die
  set box [pin_box $name]
  if { $box eq "" } { return 0 }
  switch $side {
    west { return [expr { [$box xMin] == [$die xMin] }] }
    east { return [expr { [$box xMax] == [$die xMax] }] }
    north { return [expr { [$box yMax] == [$die yMax] }] }
  }
}
proc center_y { name } {
  set box [pin_box $name]
  return [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

set wrong {}
set lane_low {}
set lane_high {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  set names [list rx_clk$lane lane${lane}_marker lane${lane}_lock]
  for { set bit 0 } { $bit < 80 } { incr bit } {
    lappend names "lane${lane}_data\[$bit\]"
  }
  set heights {}
  foreach name $names {
    if { ![on_side $name west] } {
      lappend wrong $name
      continue
    }
    lappend heights [center_y $name]
  }
  if { [llength $heights] != [llength $names] } { continue }
  lappend lane_low [tcl::mathfunc::min {*}$heights]
  lappend lane_high [tcl::mathfunc::max {*}$heights]
  set clock_y [center_y rx_clk$lane]
  set above 0
  set below 0
  foreach height $heights {
    if { $height > $clock_y } { incr above }
    if { $height < $clock_y } { incr below }
  }
  figure rx_clk${lane}_middle "$above above, $below below" "differ <= 1" [expr { abs($above - $below) <= 1 }]
}
set ordered 1
for { set lane 1 } { $lane < [llength $lane_low] } { incr lane } {
  if { [lindex $lane_high $lane] >= [lindex $lane_low [expr { $lane - 1 }]] } {
    set ordered 0
  }
}
figure lane_order "lane 0 north" "0,1,2,3 north to south" [expr { $ordered && [llength $lane_low] == 4 }]

set trigger [list trig_valid]
for { set bit 0 } { $bit < 32 } { incr bit } {
  lappend trigger "trig_word\[$bit\]"
}
set heights {}
foreach name $trigger {
  if { ![on_side $name east] } {
    lappend wrong $name
  } else {
    lappend heights [center_y $name]
  }
}
if { [llength $heights] } {
  set middle [expr { ([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2.0 }]
  set offset [expr { ($middle - ([$core yMin] + [$core yMax]) / 2.0) / [$core dy] }]
  figure trig_middle_offset_pct [format %.1f [expr { 100 * $offset }]] "+-5" [expr { abs($offset) <= 0.05 }]
}

set north_names {core_rst_n timebase_sync ring_clk ring_rst_n ring_in_valid ring_out_valid scan_en scan_mode}
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend north_names "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
}
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend north_names "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set sram_west [$core xMax]
foreach entry $north {
  set sram_west [expr { min($sram_west, [lindex $entry 0]) }]
}
foreach name $north_names {
  if { ![on_side $name north] } {
    lappend wrong $name
  } elseif { [[pin_box $name] xMax] > $sram_west } {
    lappend wrong "$name (east of the north SRAM row)"
  }
}
# core_clk: on the north edge, inside a channel between two north SRAMs, and
# within one channel pitch of the core's centre
set clock_ok 0
set clock_text "not on the north edge"
if { [on_side core_clk north] } {
  set clock_box [pin_box core_clk]
  set clock_x [expr { ([$clock_box xMin] + [$clock_box xMax]) / 2.0 }]
  set clock_text "x [format %.3f [um $clock_x]], in no channel"
  set row [lsort -integer -index 0 $north]
  for { set index 1 } { $index < [llength $row] } { incr index } {
    set west [[lindex $row [expr { $index - 1 }] 1] getBBox]
    set east [[lindex $row $index 1] getBBox]
    if { $clock_x > [$west xMax] && $clock_x < [$east xMin] } {
      set from_centre [expr { abs($clock_x - ([$core xMin] + [$core xMax]) / 2.0) }]
      set pitch [expr { [$east xMin] - [$west xMin] }]
      set clock_text "x [format %.3f [um $clock_x]], [format %.1f [um $from_centre]] um from the centre"
      set clock_ok [expr { $from_centre <= $pitch }]
    }
  }
}
figure core_clk_pin $clock_text "north channel near centre" $clock_ok

figure pins_on_wrong_side [llength $wrong] 0 [expr { [llength $wrong] == 0 }]
if { [llength $wrong] } {
  puts "       [lrange $wrong 0 9]"
}

# scan chains, traced from each scan_in port
set sync_first [setting SYNC_FIRST_STAGES]
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate getIoType] eq "OUTPUT" } { set driver $candidate }
    }
    if { $driver eq "" } { break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|CKINV|INV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# next scan element on a net: an SI, a lockup latch or a scan_out port, through buffers
proc next_hop { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] && $index < 64 } { incr index } {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if { [$iterm getIoType] ne "INPUT" } { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SI" && [string match SDF* $master] } {
        return [list flop $inst]
      } elseif { $pin eq "D" && [string match DLL* $master] } {
        return [list latch $inst]
      } elseif { [regexp {^(BUF|HB)} $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set lengths {}
set stitched 0
set chain_count [setting SCAN_CHAINS]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" } {
    miss scan_ports "no scan_in\[$chain\]"
    continue
  }
  set hop [next_hop [$port getNet]]
  set length 0
  set previous ""
  set previous_root ""
  while { [llength $hop] } {
    lassign $hop kind object
    if { $kind eq "port" } {
      if { $object ne "scan_out\[$chain\]" } {
        miss scan_chain_end "chain $chain ends at $object"
      }
      if { $previous ne "" && [string match $sync_first [$previous getName]] } {
        miss scan_chain_end "chain $chain ends on synchronizer stage [$previous getName]"
      }
      break
    } elseif { $kind eq "latch" } {
      if { $previous ne "" && [string match $sync_first [$previous getName]] } {
        miss scan_lockup "synchronizer stage [$previous getName] feeds a lockup latch"
      }
      set hop [next_hop [[$object findITerm Q] getNet]]
      set previous_root "latch"
      continue
    }
    set root [clock_root [$object findITerm CLK]]
    if { $previous_root ne "" && $previous_root ne "latch" && $root ne $previous_root } {
      miss scan_lockup "chain $chain changes from $previous_root to $root at [$object getName] without a lockup latch"
    }
    incr length
    set previous $object
    set previous_root $root
    set net [[$object findITerm QN] getNet]
    if { $net == "NULL" || $length > $scan_flops } {
      miss scan_chain_break "chain $chain stops at [$object getName]"
      break
    }
    set hop [next_hop $net]
  }
  if { ![llength $hop] } {
    miss scan_chain_break "chain $chain ends after $length flops without reaching a port"
  }
  lappend lengths $length
  incr stitched $length
}
puts [format "%-6s %-28s %-14s %s" "" scan_chain_lengths [join $lengths ,] ""]
figure scan_flops_on_chains "$stitched of $scan_flops" all [expr { $stitched == $scan_flops && $scan_flops > 0 }]
if { [llength $lengths] == $chain_count && [tcl::mathfunc::max {*}$lengths] > 0 } {
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr { 100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest }]
  figure scan_balance_pct [format %.2f $spread] "<= 5" [expr { $spread <= 5.0 }]
} else {
  miss scan_balance "chains missing"
}

if { $misses } {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
