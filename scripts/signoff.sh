#!/usr/bin/env bash
# Full sign-off of both levels after make has built them to GDS. Every step runs; the script fails if any does.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/signoff_logs
failed=()

run() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" >"build/signoff_logs/$name.log" 2>&1; then
    echo "--- $name passed"
  else
    echo "--- $name FAILED (build/signoff_logs/$name.log)"
    failed+=("$name")
  fi
  tail -n 2 "build/signoff_logs/$name.log" | sed 's/^/    /'
}

# signoff exits 0 on OPEN (every miss pending); only PASS counts as signed off
verdict() {
  signoff "$@" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PASS"
}

# SIGN-OFF COMMAND
run slice verdict run signoff/dtu_slice.toml -j 8
run top verdict run signoff/dtu_top.toml -j 8

# OWN CHECKS
run fourstate bash scripts/fourstate.sh
run floorplan make check-floorplan
run scan-shift make scan-shift

# Checks that are not written yet fail here rather than pass by absence.
for check in flat_timing total_ir clock_slew slice_channels slvt_share pin_order; do
  if [ -x "scripts/$check.sh" ]; then
    run "$check" bash "scripts/$check.sh"
  else
    echo "=== $check: FAILED, scripts/$check.sh does not exist yet"
    failed+=("$check")
  fi
done

echo "sign-off: ${failed[*]:-nothing failed}"
[ ${#failed[@]} -eq 0 ]
