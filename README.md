# Rupert-TRG

Rupert-TRG is the frequency-hopping and chirp-linearity trigger of one
acquisition channel of a radar-test oscilloscope ASIC. Four ADC lanes arrive
on their own recovered 562.5 MHz clocks; the block aligns them into 16
samples per 1.125 GHz core cycle, finds rising crossings, turns each crossing
interval into a frequency, fits frequency against time segment by segment,
and compares the closed segments with a stored template of up to 1,024
entries. A full match issues a trigger word to the acquisition memory. It is
one hardened ASAP7 block, `rupert_trg`, with ten 256x64 SRAMs.

![Routed layout, cells coloured by unit](doc/layout.png)

The picture is release 1.2's signed-off database, from the release run
`r23` (`make picture`). Each gate takes the colour of the unit whose
registers it connects to; SRAMs are hatched, the clock tree, taps and fill
are grey. The global route congestion map of `r07` is `doc/congestion.png`
(`make congestion-picture`).

**Status: release 1.2 is signed off.** Release 1.2 is release 1.1 (the
trigger holdoff: `HOLDOFF_LO`, `HOLDOFF_HI`, `HOLDOFF_COUNT`, `STATUS` bit
10; Trigger holdoff in `doc/spec/datapath.rst`) with two repairs in
`core_regs`: a `TEMPLATE_LEN` write above 1,024 is taken as 1,024 whatever
its bits 15:11, and after a core reset the core serves no ring request for
40 core cycles, so that a transfer answered 0x9 is never done after the
reset (Resets against transfers in `doc/spec/ring.rst`). Both reset pins
must stay high through scan shift and capture (`constraints/shift.sdc`,
Scan in `doc/integration.rst`). With a holdoff of 0 the block behaves as
release 1.0, and an issued trigger keeps its latency (30 core cycles on
the workload). The tree holds release 1.2's sources. Release 1.0 is this
tree with `eco/release-1.2.patch` reversed (`make release-1.0-source`,
below).

Release 1.2 is a functional ECO on release 1.0's routed database, like
release 1.1 before it: one patch of the whole difference from release 1.0,
so that the ECO stages are those that signed off release 1.1. The patch
generator (`eco/patch_netlist.py`) derives a patch of 442 cells (65 scan
flops) from the 1.2 synthesis. The patch stage places it with every start
cell locked, 1,207 nets are routed and 89,853 kept exactly, and one repair
round of 3 buffers, 3 resized cells and 25 threshold swaps in place meets timing
(`runs/r23-release-1.2.rst`). `equiv` compares the final netlist with the
1.2 synthesis with the scan flops' `SI` pins held at 0 beside `scan_en`.
Every `SE` pin follows `scan_en` through buffers only (`make
check-scan-enable`, `runs/e05-equiv-si-hold.rst`).

The release run of 1.2 is `r23` (`runs/r23-release-1.2.rst`), from a fresh
clone with an empty `build/` at 10 threads: `make synth`, `make
release-1.0-eco` and `make eco12` at `1b1c6b8`, then `make signoff-1.2` at
`b4d68e0`, whose commits in between change no stage input, so that every
stage was found unchanged and none ran twice. It gave `SIGNOFF PASS
rupert_trg: 30 passed; not applicable: antenna, rebuilt, levels, record`
(the run wrote the record) with every project check passing. `signoff run
--release` on its database gave `SIGNOFF PASS rupert_trg: 31 passed` with
nothing open. The hand-off views, `doc/results.rst`, `doc/pin_order.rst`
and `doc/layout.png` are release 1.2's, from that database.

Release 1.1's layout is not kept: release 1.2 replaces it. Its patch,
`eco/release-1.1.patch`, stays in the tree and is read by nothing; at commit
`8f8c068`, `make signoff` rebuilds and signs off release 1.1 with it (its
release run `r22`, `runs/r22-release-1.1.rst`).

Release 1.0 stays as it was signed off: the release run `r11`
(`runs/r11-release.rst`), flow stages at `2899714`, ECO stage, sign-off and
release steps at `b05e2d5`, `SIGNOFF PASS rupert_trg: 29 passed` and
`signoff run --release` `SIGNOFF PASS rupert_trg: 30 passed` with nothing
open. `r13` and `r14` rebuilt it from an empty `build/` with the same
figures. `make signoff-1.0` rebuilds and signs it off from this tree's copy
of release 1.0: `r20` at `86104ac` on `r14`'s database gave `SIGNOFF PASS
rupert_trg: 29 passed` (`lock` is not applicable in the copy, which has no
locked files beside it) with every project check passing.

## Targets and measured results

Figures are release 1.2's, from the sign-off and project checks of its
release run `r23` unless the last column names another run; runs are
recorded in `runs/`. The fourth column gives release 1.0's figure from its
release run `r11` where it differs; blank means equal. The ECO changed
setup at SS by 1.3 ps in `func` and 6.2 ps in `shift`, added 445 cells and
removed 3, and left ports, pin shapes, pin order, outline and every other
placed cell of release 1.0 unchanged (sign-off `frozen`). Figures that
involve the SRAMs rest on their typical-only timing and power view and are
estimates.

| target | specification | measured (r23, release 1.2) | release 1.0 (r11) | source |
|---|---|---|---|---|
| core clock | 1.125 GHz (888.9 ps) at SS 0.63 V 100 C, 5% OCV | setup +8.8 ps at SS, +102.1 ps at TT, +150.1 ps at FF; hold +20.4 ps at SS, +6.2 ps at FF | setup +7.5 ps at SS; hold +20.1 ps at SS | sign-off `slack` |
| lane clocks, ring clock | 562.5 MHz, 100 MHz | met at every corner | | sign-off `slack` |
| scan shift | 100 MHz on every clock pin | setup +14.3 ps, hold +20.4 ps at SS; hold +6.2 ps at FF | setup +20.5 ps, hold +20.1 ps at SS | sign-off `slack` |
| slew, capacitance | Liberty and SDC limits | 0 pins over; worst slew 316.2 ps of 320 ps | worst slew 295.2 ps | sign-off `electrical` |
| sustained throughput | 16 samples per core cycle | 16.000 | | bench `workload`, sign-off `bench` |
| trigger latency | at most 43 core cycles | 30 (worst, zero and four words of skew) | | bench `workload` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | | sign-off `mutants`, `runs/m01-mutants.rst` |
| coverage | 90% of lines and branches | 99.2% of lines, 96.9% of branches, no exclusions | | sign-off `coverage`, `runs/c01-coverage.rst` |
| skew, every domain | 80 ps at SS | 64.3 ps (`core_clk`) | 63.9 ps | `make check-clock-tree` |
| insertion delay, every domain | 350 ps at SS | 323.7 ps (`core_clk`) | 323.1 ps | `make check-clock-tree` |
| Gray pointer buses | spread 150 ps, delay 700 ps | spread 49.7 ps, delay 156.8 ps at SS; 25.9 ps, 80.5 ps at FF | | `make check-gray`, `doc/results.rst` |
| static IR drop | 3% per rail at SS, 3 mW per SRAM | VDD 1.77% (11.2 mV), VSS 1.70% (10.7 mV); 63.69 mW in all, 49.23 mW in the SRAMs (estimates) | 63.60 mW in all | sign-off `ir`, `power` |
| utilization | 56% | 57.4% | 57.3% | `make check-utilization` |
| aspect, outline | about 1.4; die at most 35,735 um² | core 217.728 x 156.600 um (1.390), die 35,732 um² | | sign-off `size`, `make check-floorplan` |
| SLVT share | at most 28% of cells | 9.7% of 90,521 cells | 9.7% of 90,079 | `make check-vt` |
| scan | 8 chains, balanced to 5% | 8 chains of 1,592 to 1,620 flops (1.8%), flushed | 1,592 to 1,594 flops | `make scan-flush` |
| lane simulation | 40,000 cycles, wander, four words of skew, a dropout | 34,968 blocks checked, 1 loss, no false trigger, on RTL and on the final netlist (identical in all 39,952 cycles) | | `make results`, `doc/results.rst` |
| crossing slots K | 2 to 3, nearest to 50,000 placed cells | K = 2: 72,398 cells at synthesis in release 1.0 (K = 3: 82,966); 90,521 placed | 90,079 placed | r01, r02, sign-off `size` |
| signals, DRC, LVS | M1 to M7, no class of error beyond a stock block's | 0 router violations, 0 opens or shorts, 0 judged DRC markers (79 of 391 windows), GDS matches the database; wiring on M2 to M7 | | sign-off `drc`, `lvs`, `routing` |
| equivalence, gate simulation | final netlist equals the synthesised one | 50 of 50 outputs, 12,838 registers proved (scan_en = 0, scan flops' SI = 0); gate simulation 24 of 24 | 12,768 registers (scan_en = 0) | sign-off `equiv`, `gatesim` |

What is open:

- Hysteresis with `THR_LOW` at or above `THR_HIGH`: the bench run
  `hysteresis_overlap` fails, as `make known-misses` requires. With a second
  crossing in the next sample above `THR_HIGH`, the model's fraction is 256
  or more, negative or undefined and the RTL's differs, intervals can be 0
  and the model has no frequency for an interval of 0 (`runs/m02-holdoff-function.rst`,
  Overlapping thresholds in `doc/spec/datapath.rst`). The fix changes the
  crossing and interval path and is left to a later release.
- The ring data into the core are checked still during a request only in
  the ring unit bench, once a ring cycle (`runs/e05-equiv-si-hold.rst`);
  the 21 new excepted endpoints of `reg_holdoff` rest on that check and
  the handshake.
- The checks of the two `core_regs` repairs have known gaps. The ring
  unit bench moves only the release of a minimum-length core reset across a
  write's slot load (69 steps of 0.35 ns), and its synchronizer model puts
  the boundary between 0x8 and 0x9 within about 0.1 ns of the design's;
  resets that begin later are met only by its random reset trials. It does
  not check that a `MEM_CMD` write answered 0x9 reaches the SRAM only in
  the last three core cycles before the acknowledge, and where a core and a
  ring reset meet and the response is lost it accepts either register
  value.
- In release 1.0, `flow/eco.tcl`'s own routed pass writes a database
  without the wires' patches and routes every net again, so only its swaps
  in place are used. The SRAM figures are estimates. Nothing was run with
  the block in a top-level context.

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD-flow-scripts with the asap7 platform at `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and KLayout's Python
module at `$PYTHON_EXE`.

The test command, which CI runs, is

    make test

It runs the model's self-checks, the unit benches, `signoff run
signoff/rupert_trg.toml --only lock,design,bench,coverage,mutants` and the
four-state reset simulation on this checkout, which is release 1.2, and
`make known-misses`, which needs the listed bench run to fail exactly as
`tests/known_misses.txt` says. It then
rebuilds release 1.0 in its copy, shows that the copy's check rejects a wrong
checksum and a file of a later release, and runs the patch generator's tests and
the model and function sign-off of release 1.0. Beside these it runs the flow
through placement with its floorplan and scan check, and `signoff run
--early` on the placed database.

The tree holds release 1.2. Release 1.0 is rebuilt from it by `make
release-1.0-source`, which copies the tracked files to
`build/release-1.0/source` (with its `build/` in
`build/release-1.0/source_build`) and applies `eco/release-1.2.patch` there
in reverse. The copy is kept only when every file under `rtl/`, `tb/`,
`model/`, `tests/`, `doc/spec/`, `doc/model.rst`, `design.json` and
`runs/signoff.csv` (release 1.0's sign-off record), and every other path of
the patch, matches `eco/release-1.0.sha256`, with no file that release 1.0
lacks. This needs no git history. After a change to such a file in the tree,
`make release-patch` writes the patch and the list again from release 1.0's
files at `RELEASE_1_0_COMMIT` (set in `eco/eco.mk`), so the clone must hold
that commit.

`make signoff`, the same as `make signoff-1.2`, builds and signs off
release 1.2 from a clean checkout:
release 1.0's flow to GDS and ECO stage in its copy (`make release-1.0-eco`),
the 1.2 synthesis by this checkout's flow (`make synth`), the ECO on
release 1.0's routed database, then `signoff run
signoff/rupert_trg_eco.toml` and the project's own checks on
`build/flow_eco12` (clock skew and insertion per domain, Gray bus spread and
delay at SS and FF, SLVT share, utilization, the scan enable tree, the scan
flush, the four-state reset simulation and the lane simulation). It fails unless the command
prints SIGNOFF PASS and every check passes. The ECO is `eco/eco.mk`: `make
eco-patch` derives the patch and runs its self-check, and `make eco12` runs
the patch, routing, timing and repair stages, the routing in up to three
rounds for `DRT-1231` stops.

`make signoff-1.0` rebuilds and signs off release 1.0 with the copy's own
`make signoff-full`: its flow to GDS, its ECO stage, `signoff run
signoff/rupert_trg.toml` and every project check on that ECO database. In
this checkout `make signoff-full` is the fallback for release 1.2, a full run
of its sources. Its `[frozen]` check compares ports, pins, pin order and
outline with release 1.0's ECO database, which it builds first in the copy.
The ECO stage repairs on extracted parasitics: `flow/eco.tcl` chooses the
repair with the incremental global route open; swaps in place are applied to
the routed database by `flow/eco_apply.tcl`, and in releases 1.1 and 1.2 a repair that
adds cells is made on the untouched routed database by `eco/repair.tcl`,
`eco/apply_patch.tcl` and `eco/route_nets.tcl`. Set `NUM_CORES` and
`FLOW_CPUS` to pin the thread count (`r23`: `NUM_CORES=10 FLOW_CPUS=0-9`),
which the copy's flow gets too; these runs are outside CI.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv` of the checkout that runs
the sign-off, which for `make signoff-1.0` is the copy. Every flow and ECO
stage reruns only when the content of its own inputs changed (`flow/flow.mk`,
`eco/eco.mk`).

On the signed-off database, release 1.2's in `build/flow_eco12` unless
`SIGNED_BUILD` names another, `make handoff` writes the integration views
(GDS, LEF abstract, Liberty models, netlists, SPEF and flat SDC per mode)
into `build/handoff/` and reads each one back, `make results` regenerates
`doc/results.rst` (Gray buses at SS and FF, the lane simulation on RTL and on
the final netlist), `make pin-order` regenerates `doc/pin_order.rst`, and
`make picture` regenerates `doc/layout.png`. `RESULTS_RUN` and
`PIN_ORDER_RUN` name the run in the documents.

Other targets: `make cases` (regenerates `tests/cases/` from the model),
`make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route`, `make final`, `make eco`, `make congestion-picture`,
`make release-1.0-source`, `make release-1.0-eco`, `make release-patch`,
`make eco-patch`, `make eco12`, `make eco-frozen`, `make -C eco test`,
`make fourstate`, `make units`, `make lanesim`, `make lanesim-netlist`,
`make scan-flush`, `make project-checks`, and the failing demonstrations
`make check-floorplan-fails`, `make project-checks-fails`,
`make scan-flush-fails`, `make lanesim-fails`, `make lanesim-netlist-fails`,
`make congestion-picture-fails`, `make handoff-fails`, `make results-fails`,
`make pin-order-fails` and `make release-1.0-source-fails`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the ring, and the outcome where
  requests meet
- `doc/design_review.rst`: faults found in the plan and the test that covers each
- `doc/integration.rst`: what the top level needs, with the generated pin
  order in `doc/pin_order.rst`
- `doc/results.rst`: the Gray pointer buses and the lane simulation
- `doc/handoff.rst`: the hand-off views and how each is read back
- `doc/model.rst`: the reference model
- `runs/`: the run table and run records
- `tb/README.rst`: the testbench runs
