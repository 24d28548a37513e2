#!/usr/bin/env bash
# Bench runs that must still fail, each with the defects that tests/known_misses.txt names
set -uo pipefail
cd "$(dirname "$0")/.."

list=${1:-tests/known_misses.txt}
cores=${CORES:-0-1}
limit=${RUN_SECONDS:-600}
build=build/known_misses

stop() {
  echo "KNOWN MISSES FAIL: $*"
  exit 1
}

[ -f "$list" ] || stop "no list $list"
command -v verilator >/dev/null || stop "verilator not found"
runs=$(grep -v '^#' "$list" | grep -P '\t' | cut -f1 | sort -u)
[ -n "$runs" ] || stop "$list names no run"

# bench as the sign-off builds it, with the lane simulation's SRAM and clock gate models
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || stop "no RTL list in design.json"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || stop "no bench list in design.json"
mkdir -p "$build"
taskset -c "$cores" verilator --binary --timing --timescale 1ps/1ps -j 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module rupert_trg_tb --Mdir "$build/obj" -o bench \
  tests/lanesim/fakeram_256x64.sv tests/lanesim/ICGx1_ASAP7_75t_R.sv $rtl $bench > "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; stop "bench build, see $build/build.log"; }

defects=0
for run in $runs; do
  log="$build/$run.log"
  timeout "$limit" taskset -c "$cores" "$build/obj/bench" +verilator+seed+1 +test="$run" +period_ns=0.8889 > "$log" 2>&1
  status=$?
  [ $status -eq 124 ] && stop "$run timed out after $limit s, see $log"
  [ $status -eq 0 ] || stop "$run exited $status, see $log"
  grep -q '^BENCH PASS' "$log" && stop "$run passed, so its miss is gone: take it off $list and add it to the bench runs"
  grep -q "^BENCH FAIL $run: " "$log" || stop "$run gave no verdict, see $log"

  # every failed check must be a listed defect, and every listed defect must fail
  expected=$(grep -v '^#' "$list" | awk -F'\t' -v run="$run" '$1 == run { print $2 }')
  while IFS= read -r line; do
    case "$line" in
      *" failed checks") continue ;;
    esac
    grep -qF -- "$expected" <<< "$line" || stop "$run failed a check that is not listed: $line"
  done < <(grep "^BENCH FAIL $run: " "$log")
  while IFS= read -r defect; do
    line=$(grep "^BENCH FAIL $run: " "$log" | grep -F -- "$defect" | head -n 1)
    [ -n "$line" ] || stop "$run did not fail with: $defect"
    detail=${line#*"$defect"}
    echo "KNOWN MISS $run: $defect${detail% (*}"
    defects=$((defects + 1))
  done <<< "$expected"
done
echo "known misses: $defects defects in $(wc -w <<< "$runs") run, each failed as listed"
