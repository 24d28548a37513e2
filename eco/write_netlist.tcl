# Structural netlist of a database for the patch generator
read_db $::env(ECO_NETLIST_ODB)
write_verilog $::env(ECO_NETLIST_OUT)
