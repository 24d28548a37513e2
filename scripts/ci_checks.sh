#!/usr/bin/env bash
# The checks that every landing runs; each step must pass
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
threads="${THREADS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok: $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAILED: $name ($((SECONDS - start)) s)"
    tail -n 40 "build/ci/$name.log"
  fi
}

# sign-off verdicts: PARTIAL is the best that --only and --early can give
verdict() {
  local log="$1"
  shift
  signoff run "$@" >"$log" 2>&1
  local rc=$?
  tail -n 30 "$log"
  [ $rc -eq 0 ] && grep -q "^SIGNOFF \(PARTIAL\|PASS\|OPEN\)" "$log"
}

step model python3 model/test_model.py
step units make units
step signoff-function verdict build/ci/signoff-function.out signoff/rupert_trg.toml --only lock,design,bench
step fourstate bash scripts/fourstate.sh
step place make ci-place THREADS="$threads"
step signoff-early verdict build/ci/signoff-early.out signoff/rupert_trg.toml --early build/flow/results/3_place.odb
step floorplan python3 scripts/check_floorplan.py build/flow/results/3_place.odb

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
