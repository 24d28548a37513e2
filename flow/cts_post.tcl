# After the tree: SRAM clock pins join the nearest register leaf of their own
# clock, the port budgets are set again against the built tree
# (at_mean_arrival), gated branches are balanced, the scan chains are stitched
# again by clock arrival, and timing is repaired.

set block [ord::get_db_block]

# leaf nets of the tree: driven by a tree buffer, loading register clock pins
# and no further buffer or clock gate (such a net is earlier than a leaf)
proc leaf_nets { block } {
  set leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]] } { continue }
    set registers 0
    set buffers 0
    set driver ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm getIoType] eq "OUTPUT" } {
        set driver [$iterm getInst]
      } elseif { [string match ICG* [$master getName]] } {
        incr buffers
      } elseif { [$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" } {
        incr registers
      } elseif { [string match BUF* [$master getName]] } {
        incr buffers
      }
    }
    if { $driver ne "" && $registers > 0 && $buffers == 0 && [string match BUF* [[$driver getMaster] getName]] } {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# net of the clock port behind buffers and inverters; a leaf behind a clock
# gate has no root here, because an SRAM must not be clocked through a gate
proc clock_root_of { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } { set driver [$iterm getInst] }
    }
    if { $driver eq "" } { return "" }
    if { [string match ICG* [[$driver getMaster] getName]] } { return "" }
    set term [$driver findITerm A]
    if { $term == "NULL" || [$term getNet] == "NULL" } { return "" }
    set net [$term getNet]
  }
  return ""
}

set leaves [leaf_nets $block]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name root_name
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net driver
    if { [clock_root_of $net] ne $root_name } { continue }
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 50 "no register leaf of $root_name for $inst_name"
  }
  $pin connect $best
  utl::report "$inst_name/clk on [$best getName]"
}

# the SRAM connections leave the parasitics stale
estimate_parasitics -placement

# A buffer next to the core_clk pin: the SDC's port driver is weak, and the
# tree's first buffers sit in the middle of the core, about 100 um away.
set port_net [$block findNet core_clk]
set port_pin [lindex [$port_net getBTerms] 0]
set pin_box [$port_pin getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set pin_y [$pin_box yMin]
set loads {}
foreach iterm [$port_net getITerms] {
  lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_y [expr { min($pin_y, [$core yMax] - 2 * $dbu) / double($dbu) }]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net core_clk -load_pins $loads \
  -location [list [expr { $pin_x / double($dbu) }] $buffer_y] \
  -buffer_name core_clk_pin_buffer -net_name core_clk_pin
set pin_buffer [[lindex [$port_net getITerms] 0] getInst]
set core_root [[$pin_buffer findITerm Y] getNet]
utl::report "core_clk pin buffer [$pin_buffer getName] drives [llength $loads] tree roots on [$core_root getName]"

# port budgets against the tree
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(FLOW_SDC_FILE)

# Registers behind a clock gate: the tree builder balances them against the
# free registers of their clock only roughly, so each gate gets delay buffers
# ahead of its clock pin until its registers' mean arrival at SS is within
# 10 ps of the free registers' mean.
proc clock_walk { net } {
  set sinks {}
  set gates {}
  set queue [list $net]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      if { [string match ICG* $master_name] } {
        lappend gates $inst
      } elseif { [$master isSequential] || [$master isBlock] } {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif { [regexp {^(BUF|INV|CKINV)} $master_name] } {
        foreach output [$inst getITerms] {
          if { [$output getIoType] eq "OUTPUT" && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $sinks $gates]
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property [get_pins $pin] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc gate_output_net { gate } {
  return [[$gate findITerm GCLK] getNet]
}

set delay_step 22.0
set clock_roots [list [$core_root getName] rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk]
for { set pass 0 } { $pass < 3 } { incr pass } {
  set inserted 0
  foreach root $clock_roots {
    lassign [clock_walk [$block findNet $root]] free gates
    set free_mean [mean_arrival $free]
    foreach gate $gates {
      set gated [lindex [clock_walk [gate_output_net $gate]] 0]
      if { ![llength $gated] } { continue }
      set early [expr { $free_mean - [mean_arrival $gated] }]
      set count [expr { int(floor(($early - 5.0) / $delay_step)) }]
      if { $pass == 0 } {
        utl::report [format "%s %s: %d registers %.1f ps early" $root [$gate getName] [llength $gated] $early]
      }
      set gate_x [[$gate getBBox] xMin]
      set gate_y [[$gate getBBox] yMin]
      for { set index 0 } { $index < $count } { incr index } {
        set clock_pin "[$gate getName]/CLK"
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
          -net [[[$gate findITerm CLK] getNet] getName] -load_pins [list $clock_pin] \
          -location [list [expr { $gate_x / double($dbu) }] [expr { $gate_y / double($dbu) }]]
        incr inserted
      }
    }
  }
  utl::report "Gate balancing pass $pass: $inserted delay buffers"
  if { $inserted == 0 } { break }
  estimate_parasitics -placement
  set delay_step 20.0
}

# figures at SS for each domain, registers and SRAM clock pins
foreach root $clock_roots {
  lassign [clock_walk [$block findNet $root]] sinks gates
  foreach gate $gates {
    lappend sinks {*}[lindex [clock_walk [gate_output_net $gate]] 0]
  }
  set arrivals {}
  foreach pin $sinks {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  utl::report [format "Tree %s: %d sinks, arrival %.1f to %.1f ps, skew %.1f ps" \
    $root [llength $sinks] $earliest $latest [expr { $latest - $earliest }]]
}

# the tree before repair, for the clock checks and for diagnosis
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# scan chains again, by clock arrival, now that the leaves are known
source $::env(FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
