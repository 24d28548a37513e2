#!/usr/bin/env bash
# The checks that every landing runs; each step must pass
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

record() {
  local name="$1" status="$2" seconds="$3"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok: $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAILED: $name ($seconds s)"
    tail -n 40 "build/ci/$name.log"
  fi
}

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  "$@" >"build/ci/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

# sign-off verdicts: PARTIAL is the best that --only and --early can give
verdict() {
  local log="$1"
  shift
  signoff run "$@" >"$log" 2>&1
  local status=$?
  tail -n 30 "$log"
  [ $status -eq 0 ] && grep -q "^SIGNOFF \(PARTIAL\|PASS\|OPEN\)" "$log"
}

# the flow through placement runs on cores 0-7 beside the function checks
echo "=== place (in the background)"
place_start=$SECONDS
make ci-place THREADS=8 FLOW_CPUS=0-7 >build/ci/place.log 2>&1 &
place_pid=$!

step model python3 model/test_model.py
step units taskset -c 8-14 make units
step signoff-function verdict build/ci/signoff-function.out signoff/rupert_trg.toml --only lock,design,bench,coverage,mutants -j 6
step fourstate taskset -c 8-14 bash scripts/fourstate.sh
step known-misses env CORES=8-9 bash scripts/known_misses.sh

# release 1.0: the release patch reversed on a copy of the checkout and
# checked against its checksums, and the model and function checks there
in_release_1_0() {
  (cd build/release-1.0/source && "$@")
}
ci_logs=$PWD/build/ci
step release-1.0-source make release-1.0-source
step release-1.0-source-fails make release-1.0-source-fails
step eco-patch-tests make -C eco test FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
step model-1.0 in_release_1_0 python3 model/test_model.py
step signoff-function-1.0 in_release_1_0 verdict "$ci_logs/signoff-function-1.0.out" signoff/rupert_trg.toml --only lock,design,bench,coverage,mutants -j 6

wait $place_pid
record place $? $((SECONDS - place_start))
step floorplan python3 scripts/check_floorplan.py build/flow/results/3_place.odb
step signoff-early verdict build/ci/signoff-early.out signoff/rupert_trg.toml --early build/flow/results/3_place.odb -j 6

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
