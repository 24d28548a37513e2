include = "signoff/rupert_trg.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# scan ports: the tester's budget in both modes, 300 ps of a core cycle in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# shift at 100 MHz: every port has 4 ns of the 10 ns cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the four-state reset simulation must see a register that lost its reset
[[fault]]
patch = "tests/faults/trigger_valid_unreset.patch"
command = "bash scripts/fourstate.sh"
says = "FOURSTATE FAIL"
