# rupert_trg functional mode (ps, fF)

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

# The crossings between the functional clocks, shared with shift.sdc.
# The flow reads a copy of this file from its results folder, so the shared
# file is looked for beside this one, then in the project's constraints/.
set crossings_sdc [file join [file dirname [info script]] crossings.sdc]
if { ![file exists $crossings_sdc] && [info exists ::env(FLOW_DIR)] } {
  set crossings_sdc [file join [file dirname $::env(FLOW_DIR)] constraints crossings.sdc]
}
source $crossings_sdc
