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
# Both levels record their figures in runs/signoff.csv, which the record check compares with.
# 'slice' runs the slice alone, with six jobs beside the top's flow, and leaves its verdict in its log, so that make
# goes on to the top. 'top' runs the top, takes the slice's verdict from that log and goes on with the project's
# own checks.
part=${1:?usage: signoff.sh slice|top}
if [[ $part == slice ]]; then
  run slice verdict run signoff/dtu_slice.toml -j 6 --record
  exit 0
fi
run slice-verdict grep -q "^SIGNOFF PASS" build/signoff_logs/slice.log
run top verdict run signoff/dtu_top.toml -j 8 --record

# OWN CHECKS
# Utilization, channels, SLVT share, pin order and sides, macro orientation, chains and layers on the final
# databases. The SDC sets no clock-path transition limit, so there is no clock slew check of our own.
run fourstate bash scripts/fourstate.sh
run power-on bash scripts/power_on.sh
run floorplan-slice env LEVEL=dtu_slice BUILD_DIR=build/dtu_slice CHECK_STAGE=eco SIGNAL_LAYERS=M2-M6 make check-floorplan-level
run floorplan-top env LEVEL=dtu_top BUILD_DIR=build/dtu_top CHECK_STAGE=eco SIGNAL_LAYERS=M2-M7 make check-floorplan-level
run scan-shift make scan-shift
run total-ir bash scripts/total_ir.sh
run flat-timing bash scripts/flat_timing.sh
run cell-count make cell-count

echo "sign-off: ${failed[*]:-nothing failed}"
[ ${#failed[@]} -eq 0 ]
