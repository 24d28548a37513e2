# rupert_trg clock-domain crossings (ps), read by func.sdc and shift.sdc.
# Each crossing keeps a bound on its delay and has no hold relation, because
# the two clocks are asynchronous in func. In shift the same clocks run in
# phase from the tester, but scan_en selects SI at every flop, so a functional
# crossing is never captured; it keeps the same bound and, between two
# different clocks, the same freedom from hold.

# Instances by pattern; a pattern that matches nothing stops the read.
proc rupert_cells { patterns } {
  set found {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if { [llength $cells] == 0 } {
      error "rupert_trg SDC: no cells match $pattern"
    }
    lappend found {*}$cells
  }
  return $found
}

# Gray write pointers into core_clk
set gray_launch [rupert_cells *u_lane_rx.write_gray_q*]
set gray_first [rupert_cells *u_lane_rx.g_pointer_sync*.u_pointer_sync.first_q*]
# Every Gray bit within 600 ps of launch, inside the specification's 700 ps, because the lanes' early margin of 1.5 ns assumes 600.
set_max_delay 600.0 -ignore_clock_latency -from $gray_launch -to $gray_first
# The two-flop synchronizer absorbs a hold miss of a Gray bit.
set_false_path -hold -from $gray_launch -to $gray_first

# lane lock, as the rx write reset
set lock_launch [rupert_cells *u_lane_rx.u_write_reset.second_q*]
set lock_first [rupert_cells *u_lane_rx.u_lock_sync.first_q*]
# The rx write reset enters core_clk through a two-flop synchronizer.
set_max_delay 700.0 -ignore_clock_latency -from $lock_launch -to $lock_first
# The synchronizer absorbs a hold miss.
set_false_path -hold -from $lock_launch -to $lock_first

# lane buffer entries to the core read side
set entries [rupert_cells *u_lane_rx.g_entry*entry_q*]
# Once aligned, the read side takes one half-word every core cycle without
# looking at the write pointer, so a write can land while its entry is read.
# That is safe because the lap bit is sampled before, at and after each read,
# every entry bit reaches the read side within 300 ps, and the lanes tolerate
# 1.5 ns of wander.
set_max_delay 300.0 -ignore_clock_latency -from $entries -to [get_clocks core_clk]
# For the same reason the entries have no hold check: the lap bit samples,
# not hold, decide whether a read saw a stable entry.
set_false_path -hold -from $entries -to [get_clocks core_clk]

# ring handshake
set request_launch [rupert_cells *u_ring_node.ring_request*]
set request_first [rupert_cells *u_request_sync.first_q*]
set acknowledge_launch [rupert_cells {*u_core_regs.core_acknowledge* *u_core_reset_sync.second_q*}]
set acknowledge_first [rupert_cells {*u_acknowledge_sync.first_q* *u_ring_node.u_core_reset_sync.first_q*}]
# The ring request enters core_clk through a two-flop synchronizer.
set_max_delay 700.0 -ignore_clock_latency -from $request_launch -to $request_first
# The synchronizer absorbs a hold miss.
set_false_path -hold -from $request_launch -to $request_first
# The core acknowledge and reset state enter ring_clk through two-flop synchronizers.
set_max_delay 700.0 -ignore_clock_latency -from $acknowledge_launch -to $acknowledge_first
# The synchronizers absorb a hold miss.
set_false_path -hold -from $acknowledge_launch -to $acknowledge_first

# ring data
set ring_data [rupert_cells {*u_ring_node.ring_write* *u_ring_node.ring_address* *u_ring_node.ring_wdata*}]
set core_data [rupert_cells *u_core_regs.core_rdata*]
# Ring write data stand still from the request until the acknowledge is seen.
set_max_delay 700.0 -ignore_clock_latency -from $ring_data -to [get_clocks core_clk]
# Held data have no hold relation to the reader.
set_false_path -hold -from $ring_data -to [get_clocks core_clk]
# Core read data stand still from the acknowledge until the request falls.
set_max_delay 700.0 -ignore_clock_latency -from $core_data -to [get_clocks ring_clk]
# Held data have no hold relation to the reader.
set_false_path -hold -from $core_data -to [get_clocks ring_clk]
