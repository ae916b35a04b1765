#!/usr/bin/env bash
# Checks run on every landing. Each step is run even when an earlier one fails.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 40 "$log"
  fi
  tail -n 3 "$log" | sed 's/^/    /'
}

# signoff prints SIGNOFF PARTIAL on success with --only or --early, and exits non-zero on FAIL or ERROR
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff "$@" 2>&1 | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

# SPECIFICATION AND BENCH
step lock signoff lock
signoff_step top-function run signoff/dtu_top.toml --only lock,design,bench,coverage,mutants
signoff_step slice-function run signoff/dtu_slice.toml --only lock,design,bench,coverage,mutants
step fourstate bash scripts/fourstate.sh
step power-on bash scripts/power_on.sh

# FLOW THROUGH PLACEMENT
# The top is placed with the placed slice's views, since CI does not route the slice.
export TOP_SLICE=placed
step slice-flow make ci-flow
step place make place-slice abstract-slice place-top
step floorplan-check make check-floorplan
signoff_step slice-early run signoff/dtu_slice.toml --early build/dtu_slice/placed.odb
signoff_step top-early run signoff/dtu_top.toml --early build/dtu_top/placed.odb

echo "CI: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
