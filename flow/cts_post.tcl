# After the tree: SRAM clock pins join the nearest register leaf of their own
# clock, then the port budgets are set again against the built tree
# (at_mean_arrival), and timing is repaired.

set block [ord::get_db_block]

# leaf nets of the tree: driven by a tree buffer, loading register clock pins
proc leaf_nets { block } {
  set leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]] } { continue }
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        set driver [$iterm getInst]
      } elseif { [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK" } {
        incr registers
      }
    }
    if { $driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]] } {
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

# port budgets against the tree
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(FLOW_SDC_FILE)

# the tree before repair, for the clock checks and for diagnosis
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

repair_timing_helper
detailed_placement
check_placement -verbose
