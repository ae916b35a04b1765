#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-top}
if [ "$level" != top ] && [ "$level" != slice ]; then
  echo "flat_timing: the level is top or slice, not '$level'"
  exit 2
fi

export FLAT_LEVEL=$level
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
export SLICE_DIR=${SLICE_DIR:-build/dtu_slice}
export TOP_DIR=${TOP_DIR:-build/dtu_top}
export FLAT_REPORTS=build/flat_timing/$level

# INPUTS
inputs=("$SLICE_DIR/eco.v" "$SLICE_DIR/eco.spef")
if [ "$level" = top ]; then
  inputs+=("$TOP_DIR/eco.v" "$TOP_DIR/eco.spef" constraints/dtu_top.common.sdc constraints/dtu_top.func.sdc
    constraints/dtu_top.shift.sdc)
else
  inputs+=(constraints/dtu_slice.common.sdc constraints/dtu_slice.func.sdc constraints/dtu_slice.shift.sdc)
fi
missing=()
for file in "${inputs[@]}"; do
  [ -s "$file" ] || missing+=("$file")
done
if [ ${#missing[@]} -gt 0 ]; then
  for file in "${missing[@]}"; do
    echo "flat_timing: missing input $file"
  done
  echo "flat_timing: FAILED, nothing was timed"
  exit 1
fi

# ONE SESSION PER CORNER AND MODE
threads=${FLAT_THREADS:-8}
if [ "$threads" -gt 8 ]; then
  threads=8
fi
mkdir -p "$FLAT_REPORTS"
failed=()
for corner in SS FF; do
  for mode in func shift; do
    name=${mode}_$corner
    log=$FLAT_REPORTS/$name.log
    summary=$FLAT_REPORTS/${name}_summary.txt
    rm -f "$FLAT_REPORTS/${name}"_*.txt
    FLAT_MODE=$mode FLAT_CORNER=$corner sta -no_splash -threads "$threads" -exit scripts/flat_timing.tcl >"$log" 2>&1
    status=$?

    if [ -s "$summary" ]; then
      cat "$summary"
    else
      echo "$level $mode $corner: no summary written"
    fi

    # A warning about a line of a netlist or SPEF means that line was not read.
    problems=()
    [ $status -eq 0 ] || problems+=("sta exited with status $status")
    grep -q '^Error' "$log" && problems+=("errors in the log")
    grep -Eq '^Warning( [0-9]+)?: .*\.(v|spef) line [0-9]+' "$log" && problems+=("netlist or SPEF lines not read")
    grep -q '^  result: pass$' "$summary" 2>/dev/null || problems+=("no passing result")
    if [ ${#problems[@]} -gt 0 ]; then
      joined=$(printf '%s, ' "${problems[@]}")
      echo "  FAILED: ${joined%, } ($log)"
      grep -E '^(Error|Warning)' "$log" | head -n 5 | sed 's/^/    /'
      failed+=("$name")
    fi
    echo
  done
done

echo "flat timing ($level): ${failed[*]:-nothing failed}"
[ ${#failed[@]} -eq 0 ]
