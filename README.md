# Rupert-TRG

Rupert-TRG is the frequency-hopping and chirp-linearity trigger of one
acquisition channel of a radar-test oscilloscope ASIC. Four ADC lanes arrive
on their own recovered 562.5 MHz clocks; the block aligns them into 16
samples per 1.125 GHz core cycle, finds rising crossings, turns each crossing
interval into a frequency, fits frequency against time segment by segment,
and compares the closed segments with a stored template of up to 1,024
entries. A full match issues a trigger word to the acquisition memory. It is
one hardened ASAP7 block, `rupert_trg`, with ten 256x64 SRAMs.

![Placed layout, cells coloured by unit](doc/layout.png)

The picture is the placed database of run `r06` (`make picture`). Grey cells
are gates of the flat netlist, which keep no unit name; SRAMs are dark grey.

**Status: not signed off.** The RTL, the testbench and the flow through
placement are in; clock tree, routing and sign-off in both modes are the
next work. After placement the core clock misses by 43.5 ps on one SRAM read path, inside 5% of the period, before any clock tree.

## Targets and measured results

Figures come from the run or check named in the last column; runs are
recorded in `runs/`. Commit `HEAD` of this README unless the run names
another.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.125 GHz (888.9 ps) at SS 0.63 V 100 C, 5% OCV | WNS -43.5 ps, TNS -0.11 ns after placement, before the clock tree (r06); not signed off | `runs/r06-placement-pipelined.rst` |
| lane clocks, ring clock | 562.5 MHz, 100 MHz | met after placement (r06) | `runs/r06-placement-pipelined.rst` |
| sustained throughput | 16 samples per core cycle | 16.000 | bench `workload`, `signoff --only bench` |
| trigger latency | at most 43 core cycles | 30 (worst, zero and four words of skew) | bench `workload` |
| mutants | 85% of 30, 70% of 20 in control | 25 of 30, 18 of 20 on `019df95` (listed in `signoff/pending`) | `runs/m01-mutants.rst` |
| lane wander tolerance | architecture: at least ±1.5 ns | ±1.5 ns derived, with the Gray path held to 600 ps | `doc/spec/lanes.rst` |
| crossing slots K | 2 to 3, nearest to 50,000 placed cells | K = 2: 72,398 cells at synthesis (K = 3: 82,966); 83,531 cells placed (r06) | r01, r02, r06 |
| utilization | 56% | 55.2% after placement (r06) | `scripts/check_floorplan.py` |
| aspect | about 1.4 | 1.390 (r06) | `scripts/check_floorplan.py` |
| SLVT share | at most 28% of cells | 10.4% of placed cells (r06) | `runs/r06-placement-pipelined.rst` |
| scan | 8 chains, balanced to 5% | 8 chains of 1,592 to 1,594 flops (r06) | `scripts/check_floorplan.py` |
| skew, insertion, IR drop, Gray bus spread | 80 ps, 350 ps, 3%, 150 ps / 700 ps | not measured yet (no clock tree or routing) | |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD-flow-scripts with the asap7 platform at `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and KLayout's Python
module at `$PYTHON_EXE`.

The test command, which CI runs, is

    make test

It runs the model's self-checks, the unit benches, `signoff run
signoff/rupert_trg.toml --only lock,design,bench,mutants`, the four-state
reset simulation, the flow through placement with its floorplan and scan
check, and `signoff run --early` on the placed database.

Other targets: `make cases` (regenerates `tests/cases/` from the model),
`make synth`, `make floorplan`, `make place`, `make picture`,
`make fourstate`, `make units`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the ring, and the outcome where
  requests meet
- `doc/design_review.rst`: faults found in the plan and the test that covers each
- `doc/model.rst`: the reference model
- `runs/`: the run table and run records
- `tb/README.rst`: the testbench runs
