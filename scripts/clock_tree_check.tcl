# Skew and insertion delay of every clock domain at SS
#   CHECK_ODB=build/flow/results/4_cts.odb openroad -threads 1 -no_init -exit scripts/clock_tree_check.tcl

set check_name CLOCK_TREE
source [file join [file dirname [info script]] load_routed.tcl]

set skew_limit [check_setting CLOCK_SKEW_LIMIT 80.0]
set insertion_limit [check_setting CLOCK_INSERTION_LIMIT 350.0]
set domains [check_setting CLOCK_DOMAINS {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}]

set block [load_database]
load_timing $block SS

# Sinks are the clock pins of every register, latch and SRAM (all_registers
# holds the SRAMs, whose Liberty clocks them like flops); clock gates are not.
# Each sink is timed at its active edge and at the late arrival, measured
# from the same edge at the clock port. The port net (the constraints'
# driving cell and the wire to the first tree buffers) is part of the
# insertion, and it is printed on its own as well.
set sinks [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }
  dict lappend sinks [get_full_name $clocks] $pin
}
if { [llength $unclocked] } {
  check_fail "[llength $unclocked] register clock pins without exactly one clock, for example [lrange $unclocked 0 2]"
}

set misses {}
set sram_total 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    incr sram_total
  }
}
set sram_sinks 0
set worst_skew 0.0
set worst_insertion 0.0
foreach domain $domains {
  set clock [get_clocks -quiet $domain]
  if { [llength $clock] == 0 } {
    check_fail "no clock $domain in the constraints"
  }
  if { ![dict exists $sinks $domain] } {
    check_fail "no sinks found in $domain"
  }
  set port_pin [lindex [get_property $clock sources] 0]
  if { $port_pin eq "" } {
    check_fail "$domain has no source pin"
  }

  # delay of the port net alone: driving cell and wire to the first tree buffers
  set port_term [$block findBTerm [get_full_name $port_pin]]
  if { $port_term == "NULL" || [$port_term getNet] == "NULL" } {
    check_fail "no net on the port of $domain"
  }
  set port_net 0.0
  foreach load [get_pins -of_objects [get_nets [[$port_term getNet] getName]]] {
    set arrival [pin_arrival $load rise max]
    if { $arrival eq "" } {
      check_fail "no arrival of $domain at [get_full_name $load]"
    }
    set port_net [expr { max($port_net, $arrival - [pin_arrival $port_pin rise max]) }]
  }

  set registers 0
  set srams 0
  set earliest ""
  set latest ""
  foreach pin [dict get $sinks $domain] {
    set edge [active_edge $pin]
    if { $edge eq "" } {
      check_fail "no active edge at [get_full_name $pin]"
    }
    set arrival [pin_arrival $pin $edge max]
    set source [pin_arrival $port_pin $edge max]
    if { $arrival eq "" || $source eq "" } {
      check_fail "no $edge arrival of $domain at [get_full_name $pin]"
    }
    set insertion [expr { $arrival - $source }]
    if { [[[$pin instance] cell] name] eq "fakeram_256x64" } {
      incr srams
    } else {
      incr registers
    }
    if { $earliest eq "" || $insertion < [lindex $earliest 0] } {
      set earliest [list $insertion [get_full_name $pin]]
    }
    if { $latest eq "" || $insertion > [lindex $latest 0] } {
      set latest [list $insertion [get_full_name $pin]]
    }
  }
  incr sram_sinks $srams
  set skew [expr { [lindex $latest 0] - [lindex $earliest 0] }]
  set insertion [lindex $latest 0]
  set worst_skew [expr { max($worst_skew, $skew) }]
  set worst_insertion [expr { max($worst_insertion, $insertion) }]
  puts [format "%s %s \[%s\]: %d sinks (%d registers, %d SRAMs), arrival %.1f to %.1f ps, skew %.1f ps (limit %s), insertion %.1f ps (limit %s), port net %.1f ps" \
    $check_name $domain $database [expr { $registers + $srams }] $registers $srams \
    [lindex $earliest 0] $insertion $skew $skew_limit $insertion $insertion_limit $port_net]
  puts "$check_name $domain earliest [lindex $earliest 1], latest [lindex $latest 1]"
  if { $skew > $skew_limit } {
    lappend misses "$domain skew [format %.1f $skew] ps"
  }
  if { $insertion > $insertion_limit } {
    lappend misses "$domain insertion [format %.1f $insertion] ps"
  }
}

if { $sram_sinks != $sram_total } {
  check_fail "$sram_sinks of $sram_total SRAM clock pins are in the domains"
}

set summary [format "worst skew %.1f ps (limit %s), worst insertion %.1f ps (limit %s), %d domains, %s" \
  $worst_skew $skew_limit $worst_insertion $insertion_limit [llength $domains] $database]
if { [llength $misses] } {
  puts "$check_name FAIL: [join $misses {, }]; $summary"
  exit 1
}
puts "$check_name PASS: $summary"
exit 0
