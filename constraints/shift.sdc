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

# drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# The tester drives inputs and strobes outputs within 4 ns of its clock.
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rx_clk$lane]
  set lane_ports [get_ports [list lane${lane}_data* lane${lane}_marker lane${lane}_lock]]
  set_input_delay {*}$outside -max 4000.0 $lane_ports
  set_input_delay {*}$outside -min 0.0 $lane_ports
}

set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {scan_in* core_rst_n timebase_sync}]
set_input_delay {*}$outside -max 4000.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set core_outputs [get_ports {scan_out* trig_valid trig_word*}]
set_output_delay {*}$outside -max 4000.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_data* ring_in_valid}]
set_input_delay {*}$outside -max 4000.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$outside -max 4000.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# scan_mode bypasses the reset synchronizers, whose outputs are then unused,
# so their release in shift has no removal relation to the clock.
set_false_path -hold -to [get_pins */RESETN]
