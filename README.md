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

The picture is the routed database of run `r09` (`make picture`). Each gate
takes the colour of the unit whose registers it connects to; SRAMs are
hatched, the clock tree, taps and fill are grey. The global route congestion
map of `r07` is `doc/congestion.png` (`make congestion-picture`).

**Status: not signed off, no release.** The latest routed database is run
`r09` (`runs/r09-restitch-pin.rst`), built by the flow of commit `7b66f2a`.
Its sign-off missed `func` setup at SS by 10.5 ps on 13 `u_fit_accum`
endpoints (116 ps in all), the one item in `signoff/pending`. The ECO stage
of `make signoff` repaired that miss on a copy of `r09` with two threshold
swaps and no new wiring (+7.8 ps on its own extraction, `runs/e01-eco-r09.rst`).
A clean `make signoff` from this repository, which carries the ECO stage, has
not yet finished; until it does and `signoff run --release` passes, no
release is named. Hold in both modes, shift setup, slew and capacitance are
met on `r09`, and every project check passes on it: clock skew and insertion,
utilization, SLVT share, Gray buses at SS, scan flush. DRC, LVS, IR drop,
equivalence and gate simulation have not finished on `r09`; the last complete
sign-off is `r07`'s (`runs/signoff.csv`). The RTL is frozen at commit
`f8af905` (`rtl/` unchanged since `019df95`).

## Targets and measured results

Figures come from the run or check named in the last column; runs are
recorded in `runs/`. Figures that involve the SRAMs rest on their
typical-only timing view and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.125 GHz (888.9 ps) at SS 0.63 V 100 C, 5% OCV | setup -10.5 ps at SS on 13 endpoints (miss, listed); hold met at every corner (r09) | sign-off `slack` |
| lane clocks, ring clock | 562.5 MHz, 100 MHz | met at every corner (r09) | sign-off `slack` |
| scan shift | 100 MHz on every clock pin | setup and hold met at every corner (r09) | sign-off `slack` |
| slew, capacitance | Liberty and SDC limits | met (r09) | sign-off `electrical` |
| sustained throughput | 16 samples per core cycle | 16.000 | bench `workload`, sign-off `bench` |
| trigger latency | at most 43 core cycles | 30 (worst, zero and four words of skew) | bench `workload` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants`, `runs/m01-mutants.rst` |
| coverage | 90% of lines and branches | 99.2% of lines, 96.8% of branches, no exclusions | sign-off `coverage`, `runs/c01-coverage.rst` |
| skew, every domain | 80 ps at SS | 63.9 ps (`core_clk`), 9.9 to 19.1 ps (others) (r09) | `make check-clock-tree` |
| insertion delay, every domain | 350 ps at SS | 323.1 ps (`core_clk`), 192.0 to 196.2 ps (others) (r09) | `make check-clock-tree` |
| Gray pointer buses | spread 150 ps, delay 700 ps | spread 49.7 ps, delay 156.8 ps at SS (r09) | `make check-gray`, `doc/results.rst` |
| static IR drop | 3% per rail at SS, 3 mW per SRAM | 1.77% (11.2 mV), 65.5 mW in all (r07; not yet measured on r09) | sign-off `ir` |
| utilization | 56% | 57.3% routed (r09) | `make check-utilization` |
| aspect, outline | about 1.4; die at most 35,735 um² | core 217.728 x 156.600 um (1.390), die 35,732 um² | `make check-floorplan` |
| SLVT share | at most 28% of cells | 9.7% of 90,079 cells (r09) | `make check-vt` |
| scan | 8 chains, balanced to 5% | 8 chains of 1,592 to 1,594 flops, flushed (r09 netlist) | `make scan-flush` |
| lane simulation | 40,000 cycles, wander, four words of skew, a dropout | 34,968 blocks checked, no false trigger, on RTL and on the r07 netlist | `make results`, `doc/results.rst` |
| crossing slots K | 2 to 3, nearest to 50,000 placed cells | K = 2: 72,398 cells at synthesis (K = 3: 82,966); 90,079 cells routed (r09) | r01, r02, r09 |
| signals, DRC, LVS | M1 to M7, no class of error beyond a stock block's | 0 detailed-route violations (r09); sign-off DRC and LVS clean on r07, not finished on r09 | sign-off `drc`, `lvs`, `routing` |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD-flow-scripts with the asap7 platform at `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and KLayout's Python
module at `$PYTHON_EXE`.

The test command, which CI runs, is

    make test

It runs the model's self-checks, the unit benches, `signoff run
signoff/rupert_trg.toml --only lock,design,bench,coverage,mutants`, the four-state
reset simulation, the flow through placement with its floorplan and scan
check, and `signoff run --early` on the placed database.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the ECO
stage on the routed database (`flow/eco.tcl`: repair on extracted
parasitics, incremental routing, and nothing at all when there is nothing to
repair), runs the sign-off command on the ECO stage's database and then the
project's own checks: clock skew and insertion per domain, Gray bus spread
and delay at SS and FF, SLVT share, utilization, the scan flush, the
four-state reset simulation and the lane simulation. It fails unless the
command prints SIGNOFF PASS and every check passes. It takes about four and a
half hours on 8 threads and runs outside CI. Every flow stage reruns only
when the content of its own inputs changed (`flow/flow.mk`).

On the signed-off database, `make handoff` writes the integration views
(GDS, LEF abstract, Liberty models, netlists, SPEF and flat SDC per mode)
into `build/handoff/` and reads each one back, `make results` regenerates
`doc/results.rst` (Gray buses at SS and FF, the lane simulation on RTL and on
the final netlist), `make pin-order` regenerates `doc/pin_order.rst`, and
`make picture` regenerates `doc/layout.png`.

Other targets: `make cases` (regenerates `tests/cases/` from the model),
`make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route`, `make final`, `make eco`, `make congestion-picture`,
`make fourstate`, `make units`, `make lanesim`, `make lanesim-netlist`,
`make scan-flush`, `make project-checks`, and the failing demonstrations
`make check-floorplan-fails`, `make project-checks-fails`,
`make scan-flush-fails`, `make lanesim-fails`, `make lanesim-netlist-fails`,
`make congestion-picture-fails`, `make handoff-fails`, `make results-fails`
and `make pin-order-fails`.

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
