# Gray pointer buses into core_clk: delay and bit-to-bit spread at one corner
#   CHECK_ODB=... CHECK_CORNER=SS|FF openroad -threads 1 -no_init -exit scripts/gray_bus_check.tcl

set check_name GRAY_BUS
source [file join [file dirname [info script]] load_routed.tcl]

set corner [check_setting CHECK_CORNER SS]
set spread_limit [check_setting GRAY_SPREAD_LIMIT 150.0]
set delay_limit [check_setting GRAY_DELAY_LIMIT 700.0]
set constraint_limit [check_setting GRAY_CONSTRAINT_LIMIT 600.0]
set bus_count [check_setting GRAY_BUSES 4]
set bus_width [check_setting GRAY_BITS 4]
set capture_clock [check_setting GRAY_CAPTURE_CLOCK core_clk]

set block [load_database]
set first_pattern [check_setting GRAY_SYNC_FIRST_STAGES [config_setting GRAY_SYNC_FIRST_STAGES]]
load_timing $block $corner

# Each first synchronizer stage and the one register that launches its bit.
# A bus is the set of bits launched by one clock.
set firsts [get_cells -quiet $first_pattern]
if { [llength $firsts] == 0 } {
  check_fail "no Gray bus found: no cells match $first_pattern"
}
set buses [dict create]
foreach first $firsts {
  set data_pin [$first find_pin D]
  set capture_pin [$first find_pin CLK]
  if { $data_pin eq "NULL" || $capture_pin eq "NULL" } {
    check_fail "[get_full_name $first] has no D or CLK pin"
  }
  set capture_clocks [get_property $capture_pin clocks]
  if { [llength $capture_clocks] != 1 || [get_full_name $capture_clocks] ne $capture_clock } {
    check_fail "[get_full_name $first] is not clocked by $capture_clock"
  }
  set starts [get_fanin -to $data_pin -startpoints_only -flat]
  if { [llength $starts] != 1 } {
    check_fail "[get_full_name $first]/D has [llength $starts] startpoints, one register expected"
  }
  set launch_pin [lindex $starts 0]
  set launch_clocks [get_property $launch_pin clocks]
  if { [llength $launch_clocks] != 1 || ![string match rx_clk* [get_full_name $launch_clocks]] } {
    check_fail "[get_full_name $first] is launched from [get_full_name $launch_pin], not on one rx clock"
  }
  set launch_clock [get_full_name $launch_clocks]
  dict lappend buses $launch_clock [list $launch_pin $data_pin $capture_pin]
}
if { [dict size $buses] != $bus_count } {
  check_fail "[dict size $buses] Gray buses found ([dict keys $buses]), $bus_count expected"
}

# The delay of a bit runs from its register's clock pin to D, as in the
# constraints' set_max_delay -ignore_clock_latency on these paths. Its
# arrival is the late arrival at D (the later of rise and fall) timed from
# the launch clock's edge at the port. The spread is the range of these
# arrivals over a bus. It includes the launch tree because the bits of a bus
# leave one port edge, so skew between their registers separates them just
# as wire delay does. The latency left out of the constraints is that of two
# unrelated clocks. The early arrivals (5% OCV) give a wider figure, which is
# printed but not held to the limit.
set misses {}
set worst_spread 0.0
set worst_delay 0.0
foreach launch_clock [lsort [dict keys $buses]] {
  set bits [dict get $buses $launch_clock]
  if { [llength $bits] != $bus_width } {
    check_fail "the $launch_clock bus has [llength $bits] bits, $bus_width expected"
  }
  set port_pin [lindex [get_property [get_clocks $launch_clock] sources] 0]
  set port_late [pin_arrival $port_pin rise max]
  set port_early [pin_arrival $port_pin rise min]
  set late_arrivals {}
  set early_arrivals {}
  set delays {}
  set captures {}
  set worst_bit ""
  set worst_bit_delay ""
  set worst_path_slack ""
  foreach bit $bits {
    lassign $bit launch_pin data_pin capture_pin
    set edge [active_edge $launch_pin]
    set launch_late [pin_arrival $launch_pin $edge max]
    set launch_early [pin_arrival $launch_pin $edge min]
    set data_late {}
    set data_early {}
    foreach data_edge {rise fall} {
      lappend data_late [pin_arrival $data_pin $data_edge max]
      lappend data_early [pin_arrival $data_pin $data_edge min]
    }
    set capture [pin_arrival $capture_pin [active_edge $capture_pin] max]
    if { $edge eq "" || "" in [list $launch_late $launch_early $capture $port_late $port_early {*}$data_late {*}$data_early] } {
      check_fail "no arrival on the path [get_full_name $launch_pin] to [get_full_name $data_pin]"
    }
    set data_late [tcl::mathfunc::max {*}$data_late]
    set data_early [tcl::mathfunc::min {*}$data_early]
    set delay [expr { $data_late - $launch_late }]
    set arrival_late [expr { $data_late - $port_late }]
    set arrival_early [expr { $data_early - $port_early }]
    lappend delays $delay
    if { $worst_bit_delay eq "" || $delay > $worst_bit_delay } {
      set worst_bit [get_full_name [$launch_pin instance]]
      set worst_bit_delay $delay
    }

    # slack of the bit under the constraints' set_max_delay, setup of the first stage included
    set path [find_timing_paths -from $launch_pin -to $data_pin -path_delay max]
    if { [llength $path] != 1 } {
      check_fail "no timed path from [get_full_name $launch_pin] to [get_full_name $data_pin]"
    }
    set path_slack [get_property [lindex $path 0] slack]
    if { ![string is double -strict $path_slack] || abs($path_slack) > 1e9 } {
      check_fail "no slack on the path [get_full_name $launch_pin] to [get_full_name $data_pin]"
    }
    if { $worst_path_slack eq "" || $path_slack < $worst_path_slack } {
      set worst_path_slack $path_slack
    }
    lappend late_arrivals $arrival_late
    lappend early_arrivals $arrival_early
    lappend captures $capture
    puts [format "%s bit \[%s, %s\]: %s to %s, launch clock %.1f ps, delay %.1f ps, arrival %.1f to %.1f ps" \
      $check_name $database $corner [get_full_name $launch_pin] [get_full_name $data_pin] \
      [expr { $launch_late - $port_late }] $delay $arrival_early $arrival_late]
  }
  set spread [expr { [tcl::mathfunc::max {*}$late_arrivals] - [tcl::mathfunc::min {*}$late_arrivals] }]
  set spread_with_ocv [expr { [tcl::mathfunc::max {*}$late_arrivals] - [tcl::mathfunc::min {*}$early_arrivals] }]
  set longest [tcl::mathfunc::max {*}$delays]
  set capture_spread [expr { [tcl::mathfunc::max {*}$captures] - [tcl::mathfunc::min {*}$captures] }]
  set worst_spread [expr { max($worst_spread, $spread) }]
  set worst_delay [expr { max($worst_delay, $longest) }]
  puts [format "%s %s to %s \[%s, %s\]: %d bits, delay %.1f to %.1f ps (limit %s), spread %.1f ps (limit %s), early to late %.1f ps, capture clock spread %.1f ps" \
    $check_name $launch_clock $capture_clock $database $corner [llength $bits] \
    [tcl::mathfunc::min {*}$delays] $longest $delay_limit $spread $spread_limit $spread_with_ocv $capture_spread]
  puts [format "%s row %s \[%s, %s\]: worst bit %s, delay %.1f ps, spread %.1f ps, slack %.1f ps to %s, %.1f ps to %s, %.1f ps to %s, constraint slack %.1f ps" \
    $check_name $launch_clock $database $corner $worst_bit $longest $spread \
    [expr { $delay_limit - $longest }] $delay_limit [expr { $constraint_limit - $longest }] $constraint_limit \
    [expr { $spread_limit - $spread }] $spread_limit $worst_path_slack]
  if { $longest > $delay_limit } {
    lappend misses "$launch_clock delay [format %.1f $longest] ps"
  }
  if { $spread > $spread_limit } {
    lappend misses "$launch_clock spread [format %.1f $spread] ps"
  }
}

set summary [format "%d buses of %d bits at %s, worst delay %.1f ps (limit %s), worst spread %.1f ps (limit %s), %s" \
  [dict size $buses] $bus_width $corner $worst_delay $delay_limit $worst_spread $spread_limit $database]
if { [llength $misses] } {
  puts "$check_name FAIL: [join $misses {, }]; $summary"
  exit 1
}
puts "$check_name PASS: $summary"
exit 0
