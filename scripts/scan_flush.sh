#!/usr/bin/env bash
# Scan shift flush of a gate-level netlist (or of a database's netlist) in Verilator
set -uo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-build/flow/results/6_final.v}"
jobs="${SCAN_JOBS:-2}"
out=build/scan
start=$SECONDS

fail() {
  echo "SCAN FLUSH FAIL $*"
  exit 1
}

# show the end of a step's log and stop
fail_step() {
  local step="$1" log="$2"
  tail -n 20 "$log"
  fail "$step failed, see $log"
}

for tool in python3 yosys verilator make c++ timeout; do
  command -v "$tool" >/dev/null || fail "no $tool on the path"
done
[ -r "$netlist" ] || fail "cannot read $netlist"

name=$(basename "$netlist")
name="${name%.*}"
work="$out/runs/$name"
rm -rf "$work"
mkdir -p "$work"

# a database is written out first
if [[ "$netlist" == *.odb ]]; then
  command -v openroad >/dev/null || fail "no openroad on the path"
  printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/$name.v" > "$work/write_netlist.tcl"
  timeout 600 openroad -no_splash -exit -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
    fail_step "write_verilog" "$work/write_netlist.log"
  netlist="$work/$name.v"
fi

# Cell models from run-time copies of the SS Liberty files. ABC folds each
# cell's expanded function into a few gates, which halves the Verilator time.
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
cells="$out/cells"
recipe="proc; opt -full; techmap; opt -fast; abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX,AOI3,OAI3,AOI4,OAI4; opt_clean -purge"
if [ ! -s "$cells/liberty_cells.v" ] || [ "$(cat "$cells/recipe.txt" 2>/dev/null)" != "$recipe" ]; then
  rm -rf "$cells"
  mkdir -p "$cells/lib"
  reads=""
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      source=$(ls "$platform"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | sort | tail -n 1)
      [ -n "$source" ] || fail "no SS Liberty file for $group $vt in $platform"
      copy="$cells/lib/$(basename "${source%.gz}")"
      if [[ "$source" == *.gz ]]; then
        gzip -dc "$source" > "$copy" || fail "cannot decompress $source"
      else
        cp "$source" "$copy" || fail "cannot copy $source"
      fi
      reads="$reads read_liberty -ignore_miss_func $copy;"
    done
  done
  yosys -q -l "$cells/yosys.log" -p "$reads $recipe; write_verilog -noattr $cells/liberty_cells.tmp" > /dev/null 2>&1 ||
    fail_step "yosys" "$cells/yosys.log"
  mv "$cells/liberty_cells.tmp" "$cells/liberty_cells.v"

  # read_liberty skips the clock gates, whose latch is a statetable
  for gate in $(grep -ho 'cell *( *ICG[A-Za-z0-9_]* *)' "$cells"/lib/*SEQ*.lib | sed 's/cell *( *//; s/ *)//' | sort -u); do
    grep -q "^module $gate(" "$cells/liberty_cells.v" ||
      sed "s/\bICG_CELL\b/$gate/" tests/scan/clock_gate_cell.v
  done > "$cells/clock_gate_cells.v"
  echo "$recipe" > "$cells/recipe.txt"
fi
models=("$cells/liberty_cells.v" "$cells/clock_gate_cells.v" tests/scan/fakeram_256x64.v)
models_done=$SECONDS

python3 scripts/scan_chains.py trace "$netlist" "$work" --models "${models[@]}" | tee "$work/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1
python3 scripts/scan_chains.py patterns "$work" || exit 1
trace_done=$SECONDS

# The model is compiled without optimization, since it runs for a few
# thousand cycles and g++ takes nearly three times as long at -Os.
timeout 1800 verilator --cc --exe --build -j "$jobs" --threads 1 --no-timing -fno-dfg \
  -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  --top-module scan_flush_top -Mdir "$work/obj" -o scan_flush \
  "${models[@]}" "$work/netlist.v" tests/scan/scan_flush_top.sv tests/scan/scan_flush_main.cpp \
  > "$work/verilator.log" 2>&1 || fail_step "verilator" "$work/verilator.log"
build_done=$SECONDS

timeout 600 "$work/obj/scan_flush" "$work/patterns.txt" "$work/observed.txt" > "$work/shift.log" 2>&1 ||
  fail_step "shift simulation" "$work/shift.log"
shift_done=$SECONDS

echo "netlist $netlist, $(wc -l < "$work/patterns.txt") shift cycles"
echo "time: models $((models_done - start)) s, trace $((trace_done - models_done)) s," \
  "verilator $((build_done - trace_done)) s, shift $((shift_done - build_done)) s, total $((shift_done - start)) s"
python3 scripts/scan_chains.py compare "$work"
