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

# the four-state reset simulation must see a register that lost its reset
[[fault]]
patch = "tests/faults/trigger_valid_unreset.patch"
command = "bash scripts/fourstate.sh"
says = "FOURSTATE FAIL"
