#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/scan_shift
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models="sim/models/fakeram7_256x256.v sim/models/fakeram_256x64.v sim/models/fakeregfile_128x64.v"
# Levels to run, both by default
levels=${*:-dtu_slice dtu_top}

# NETLIST OF A ROUTED DATABASE
write_netlist() {
  local database=$1 netlist=$2
  DATABASE=$database NETLIST=$netlist openroad -no_splash -exit scripts/scan_netlist.tcl > "${netlist%.v}.log" 2>&1 \
    && [ -s "$netlist" ]
}

# ONE LEVEL
shift_level() {
  local level=$1
  local dir=$out/$level
  local netlists=("$dir/$level.v")
  local reports=("build/$level/scan_chains.txt")

  if [ ! -f "build/$level/eco.odb" ]; then
    echo "no database after the ECO, build/$level/eco.odb"
    return 1
  fi
  if [ "$level" = dtu_top ]; then
    if [ ! -f build/dtu_slice/eco.odb ]; then
      echo "no database after the ECO, build/dtu_slice/eco.odb for the slices"
      return 1
    fi
    netlists+=("$dir/dtu_slice.v")
    reports+=("build/dtu_slice/scan_chains.txt")
  fi
  for report in "${reports[@]}"; do
    if [ ! -f "$report" ]; then
      echo "no chain report $report"
      return 1
    fi
  done

  rm -rf "$dir"
  mkdir -p "$dir"
  write_netlist "build/$level/eco.odb" "$dir/$level.v" || { echo "openroad could not write the netlist, see $dir/$level.log"; return 1; }
  if [ "$level" = dtu_top ]; then
    write_netlist build/dtu_slice/eco.odb "$dir/dtu_slice.v" || { echo "openroad could not write the slice netlist"; return 1; }
  fi

  # An order that differs from the chain report fails the level, but the simulation still runs.
  python3 scripts/scan_shift.py cells --kit "$kit" --out "$dir/cells.v" "${netlists[@]}" || return 1
  python3 scripts/scan_shift.py level --name "$level" --netlist "$dir/$level.v" --slice-netlist "$dir/dtu_slice.v" \
    --out "$dir" "${reports[@]}"
  case $? in
    0) order=pass ;;
    3) order=fail ;;
    *) return 1 ;;
  esac

  iverilog -g2012 -o "$dir/scan_shift.vvp" -I "$dir" -s scan_shift_tb tb/scan_shift_tb.sv "${netlists[@]}" "$dir/cells.v" \
    $models > "$dir/iverilog.log" 2>&1 || { tail -n 20 "$dir/iverilog.log"; echo "iverilog could not build the bench"; return 1; }
  vvp -n "$dir/scan_shift.vvp" > "$dir/scan_shift.log" 2>&1
  grep -v '\$finish called' "$dir/scan_shift.log"
  grep -q "^SHIFT PASS" "$dir/scan_shift.log" && [ $order = pass ]
}

# TOOLS
for tool in openroad iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool not found"
    echo "SCAN FAIL"
    exit 1
  fi
done

# LEVELS
failed=()
for level in $levels; do
  start=$SECONDS
  echo "=== $level"
  if ! shift_level "$level" 2>&1 | sed "s/^/$level: /"; then
    failed+=("$level")
  fi
  echo "=== $level took $((SECONDS - start)) s"
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "SCAN PASS"
else
  echo "SCAN FAIL: ${failed[*]}"
  exit 1
fi
