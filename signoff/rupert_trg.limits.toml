# Rupert-TRG limits, from the specification's targets
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

# static IR drop is judged at SS, with each SRAM taken at 3 mW
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0

# signals on M1 to M7
[routing]
top_layer = "M7"

# Gray pointer bits: 700 ps from launch to the first synchronizer flop
[timing]
max_delay_ns = 0.7

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# lane inputs, on their rx_clk
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.150, 0.700]
against = "mean"

# timebase sync, on core_clk
[[timing.port]]
name = "timebase_sync"
modes = ["func"]
input_ns = [0.0, 0.320]
against = "mean"

# trigger word to the far neighbor, on core_clk
[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 0.450]
against = "mean"

# register ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.500]
against = "mean"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.500]
against = "mean"

# sustained 18 GS/s is 16 samples per core cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 16.0

# last lane word at the pins to trigger word
[[goal]]
figure = "bench_trigger_latency_cycles"
max = 43

# outline fixed at RTL freeze: the frozen netlist's cells, SRAMs and taps at
# 56% of a 1.4:1 core (217.728 x 156.600 um), die 222.048 x 160.920 um
[[goal]]
figure = "die_area_um2"
max = 35735
