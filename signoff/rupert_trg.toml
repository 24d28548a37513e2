include = "signoff/rupert_trg.limits.toml"
design = "design.json"

# about 90,000 instances: every tool gets four times its usual time-out
patience = 4

# The ECO stage's build folder holds this checkout's full run (make
# signoff-full); another run is judged with -D flow=FOLDER. start is release
# 1.0's ECO database, which make release-1.0-eco builds in the copy.
[vars]
flow = "build/flow_eco"
start = "build/release-1.0/source_build/flow_eco"

# A full run of release 1.2 is a new layout of the same block, so what the
# top level sees must equal release 1.0's (-D start=FOLDER for another).
[frozen]
start = "$start/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 keeps release 1.0's ports, pin shapes, pin order and outline for the top level"

[files]
synth = "$flow/results/1_synth.v"
odb = "$flow/results/6_final.odb"
gds = "$flow/results/6_final.gds"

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

# Shift at 100 MHz: the project's own budgets, one group at a time, each named
# by what drives or strobes it while the chains shift. Every group has 4 ns of
# the 10 ns cycle for its latest change.

# lane pins: the ADC interface of the ASIC, whose flops shift on the same
# tester clock that reaches rx_clkn (or which is held still), so a lane bit
# changes no earlier than the lane interface's functional minimum of 150 ps
[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [0.150, 4.0]

# scan_in and the timebase sync: driven by the tester itself, which may
# change them right at its clock edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "timebase_sync"
modes = ["shift"]
input_ns = [0.0, 4.0]

# core_rst_n and ring_rst_n have no shift budget: both must stay high through
# shift and capture, and the tester changes them only while the clocks are
# stopped (case analysis in the shift constraints)

# scan_out and the trigger word: strobed by the tester
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# the register ring: its neighbours' flops shift on the same tester clock as
# ring_clk, so their data may change right at the clock edge
[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# the four-state reset simulation must see a register that lost its reset
[[fault]]
patch = "tests/faults/trigger_valid_unreset.patch"
command = "bash scripts/fourstate.sh"
says = "FOURSTATE FAIL"

# scan chains, their ports and the lockup latches come from the flow
# The SI pins of the scan flops are held at 0 too, by their cell names
# (SDFH and SDFL, every size and flavour).
# With scan_en at 0 they have no effect: every scan flop's SE pin follows
# scan_en through buffers only (make check-scan-enable), and the Liberty next
# state of SDFH and SDFL is D's whenever SE is 0. The proof still read the
# chains' wiring: run e04 found the final netlist of r17 passing with every SI
# pin tied to 0 and failing (12 registers of g_recip[0] and g_residual[0])
# with the chains as routed, against the same synthesis.
[[inserted]]
hold = { scan_en = 0, "SDF*/SI" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches eight chains after placement; scan_en selects SI and is low in functional use, and SI then has no effect (run e04 gives the pair of netlists, SI tied to 0 and SI as routed, whose verdicts differed)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock to another; transparent while their clock is low"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_align.g_lane_rx[*].u_lane_rx.write_gray_q"]
reason = "lane write pointer in Gray code, one bit changes per rx_clk word; two flops on core_clk, bus held to 600 ps by the SDC"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_align.g_lane_rx[*].u_lane_rx.u_write_reset.second_q"]
reason = "the lane's write reset, a level that follows the lock pin and lasts at least one rx_clk cycle; two flops on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_request", "u_core_regs.core_acknowledge", "u_core_reset_sync.second_q"]
reason = "four-phase request and acknowledge between ring_clk and core_clk, and the core reset level seen by the ring node; two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_lane_align.g_lane_rx[*].u_lane_rx.g_entry[*].entry_q"]
reason = "elastic buffer entries, read once aligned one half-word a core cycle without the write pointer, so a write can land during a read; safe because the lap bit is sampled before, at and after each read, every entry-to-read path is bounded to 300 ps and the lanes tolerate 1.5 ns of wander"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_address", "u_ring_node.ring_wdata", "u_ring_node.ring_write"]
reason = "held by the ring node from the request until the acknowledge; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.core_rdata"]
reason = "held by the core from the acknowledge until the request falls; the ring node takes them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a reset synchronizer in each clock domain"
