# rupert_trg functional mode (ps, fF)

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

# clocks
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name rx_clk0 -period 1777.8 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 1777.8 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 1777.8 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 1777.8 [get_ports rx_clk3]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

set_clock_uncertainty -setup 25.0 [get_clocks core_clk]
set_clock_uncertainty -setup 60.0 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 10.0 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it gets 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Scan is off in this mode: the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]
if { ![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE) } {
  # Every scan flop takes D. The flow sets SCAN_ENABLE_FREE so that its repair also sees the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

# drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# lanes, each on its own recovered clock
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rx_clk$lane]
  set lane_ports [get_ports [list lane${lane}_data* lane${lane}_marker lane${lane}_lock]]
  set_input_delay {*}$outside -max 700.0 $lane_ports
  set_input_delay {*}$outside -min 150.0 $lane_ports
}

# timebase sync and trigger word
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 320.0 [get_ports timebase_sync]
set_input_delay {*}$outside -min 0.0 [get_ports timebase_sync]
set_output_delay {*}$outside -max 450.0 [get_ports {trig_valid trig_word*}]
set_output_delay {*}$outside -min 0.0 [get_ports {trig_valid trig_word*}]

# register ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4500.0 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$outside -max 4500.0 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_out_data* ring_out_valid}]

# Scan ports: every chain starts and ends on core_clk flops, so they are
# core_clk ports here as in shift.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 300.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 300.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Lockup latches exist once the chains are stitched, and carry only shift data.
set lockups [get_cells -quiet scan_lockup_*]
if { [llength $lockups] } {
  # Shift data crossing between clocks is timed in shift.sdc; here SE is low and it is never taken, but the crossing keeps a bound.
  set_max_delay 700.0 -ignore_clock_latency -from $lockups
  # A lockup latch's output is not sampled in func, so its hold has no meaning here.
  set_false_path -hold -from $lockups
}

# Resets are asynchronous and reach only reset synchronizers: release within a core cycle.
set_max_delay 700.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# A reset pin has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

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
# An entry is read a core cycle or more after its write and every read checks the lap bit half a cycle before and after; the lap window holds only if every entry bit reaches the read side within 300 ps.
set_max_delay 300.0 -ignore_clock_latency -from $entries -to [get_clocks core_clk]
# An entry does not change while it is read, so hold has no meaning here.
set_false_path -hold -from $entries -to [get_clocks core_clk]

# ring handshake
set request_first [rupert_cells *u_request_sync.first_q*]
set acknowledge_first [rupert_cells {*u_acknowledge_sync.first_q* *u_ring_node.u_core_reset_sync.first_q*}]
# The ring request enters core_clk through a two-flop synchronizer.
set_max_delay 700.0 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_first
# The synchronizer absorbs a hold miss.
set_false_path -hold -from [get_clocks ring_clk] -to $request_first
# The core acknowledge and reset state enter ring_clk through two-flop synchronizers.
set_max_delay 700.0 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_first
# The synchronizers absorb a hold miss.
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_first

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
