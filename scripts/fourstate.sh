#!/usr/bin/env bash
# Four-state reset simulation in Icarus with the kit's cell and SRAM models
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/fourstate
mkdir -p "$out"
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
# Icarus can't parse the kit models' specify blocks, so a run-time copy drops them
models="$out/models"
mkdir -p "$models"
for model in "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$platform/verilog/fakeram_256x64.v"; do
  sed '/^\s*specify/,/^\s*endspecify/d' "$model" > "$models/$(basename "$model")"
done
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -gno-specify -o "$out/sim" -s fourstate_tb \
  "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$models/fakeram_256x64.v" \
  $files tests/fourstate/fourstate_tb.sv 2>&1 | tee "$out/build.log"
vvp -n "$out/sim" | tee "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
