# rupert_trg scan shift mode (ps, fF)

# Every clock pin runs at 100 MHz from the tester, in phase, so the clocks are
# timed together and a chain may cross between them through a lockup latch.
create_clock -name core_clk -period 10000.0 [get_ports core_clk]
create_clock -name rx_clk0 -period 10000.0 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 10000.0 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 10000.0 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 10000.0 [get_ports rx_clk3]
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

# Shift: every scan flop takes SI, clock gates are open and the reset
# synchronizers pass the reset pins straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Both reset pins must stay high through shift and capture. The test program
# changes them only while the clocks are stopped, so neither has a timing
# path in this mode or in a capture cycle, whose other paths are timed in func.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Port budgets in shift (each group's source is named in signoff/rupert_trg.toml).
# The lane pins come from the ADC interface of the ASIC, whose flops shift on
# the same tester clock that reaches rx_clkn, or are held still while the
# chains shift; either way a lane bit changes no earlier than 150 ps after the
# mean clock arrival at the lane registers, the lane interface's own minimum
# in func. The tester strobes within 4 ns.
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rx_clk$lane]
  set lane_ports [get_ports [list lane${lane}_data* lane${lane}_marker lane${lane}_lock]]
  set_input_delay {*}$outside -max 4000.0 $lane_ports
  set_input_delay {*}$outside -min 150.0 $lane_ports
}

# The tester drives scan_in and the timebase sync directly and strobes
# scan_out and the trigger word, all within 4 ns of its clock.
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {scan_in* timebase_sync}]
set_input_delay {*}$outside -max 4000.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set core_outputs [get_ports {scan_out* trig_valid trig_word*}]
set_output_delay {*}$outside -max 4000.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# The ring's neighbours shift on the same tester clock as ring_clk.
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$outside -max 4000.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$outside -max 4000.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# The functional crossings, with the same bounds and reasons as in func.
# The flow reads a copy of this file from its results folder, so the shared
# file is looked for beside this one, then in the project's constraints/.
set crossings_sdc [file join [file dirname [info script]] crossings.sdc]
if { ![file exists $crossings_sdc] && [info exists ::env(FLOW_DIR)] } {
  set crossings_sdc [file join [file dirname $::env(FLOW_DIR)] constraints crossings.sdc]
}
source $crossings_sdc
