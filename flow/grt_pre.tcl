# scan_mode is held at 0 by case analysis in the functional SDC, so neither
# buffer_ports nor repair_design touched its net, and the port drives twelve
# reset and test muxes across the core with 390 ps of slew. The case analysis
# is lifted for the rest of the stage so that repair_design buffers the net.
# The port has no input delay, so no path is timed from it.
unset_case_analysis [get_ports scan_mode]
