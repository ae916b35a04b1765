#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=${OUT:-build/power_on}
seeds=${SEEDS:-64}
mkdir -p "$out"

# RTL_DIR points the run at another copy of the RTL tree, such as one with a deliberate fault.
rtl_dir=${RTL_DIR:-rtl}
rtl_rest=$(ls "$rtl_dir"/common/*.sv | grep -v dtu_pkg.sv | tr "\n" " ")
rtl_rest="$rtl_rest $(echo "$rtl_dir"/slice/*.sv "$rtl_dir"/top/*.sv)"
models=$(echo sim/models/*.v sim/cells/*.v)
bench="tb/dtu_ref_pkg.sv tb/dtu_l2_model.sv tb/dtu_tb.sv"

# BUILD BOTH LANE COUNTS
# The lane count is a package constant, so LANES 4 is built from a copy of the package with it changed.
for lanes in 8 4; do
  dir=$out/lanes$lanes
  mkdir -p "$dir"
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$rtl_dir/common/dtu_pkg.sv" > "$dir/dtu_pkg.sv"
  grep -q "localparam int LANES = $lanes;" "$dir/dtu_pkg.sv" || { echo "POWER-ON FAIL: no LANES constant in dtu_pkg.sv"; exit 1; }
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module dtu_tb \
      --Mdir "$dir/obj" -o Vdtu_tb "$dir/dtu_pkg.sv" $rtl_rest $models $bench > "$dir/build.log" 2>&1; then
    tail -n 20 "$dir/build.log"
    echo "POWER-ON FAIL: the bench did not build at LANES $lanes"
    exit 1
  fi
done

# RANDOM STARTS
# Every register, memory and bench variable starts random, and the RTL assertions are on from time 0. A run passes
# only when its last line before Verilator's own report is BENCH PASS and it printed no error, failed assertion or
# BENCH FAIL.
runs=0
failed=0
for lanes in 8 4; do
  for seed in $(seq 1 "$seeds"); do
    log=$out/lanes$lanes/seed$seed.log
    timeout 300 "$out/lanes$lanes/obj/Vdtu_tb" +test=power_on +period_ns=1 \
      +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
    status=$?
    runs=$((runs + 1))
    if [ $status -ne 0 ] || grep -Eq "BENCH FAIL|Assertion failed|%Error|\\\$error" "$log" \
        || [ "$(grep -v "^- " "$log" | tail -n 1)" != "BENCH PASS" ]; then
      failed=$((failed + 1))
      echo "LANES $lanes seed $seed failed (exit $status): $(grep -Em 1 "BENCH FAIL|Assertion failed|%Error" "$log")"
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "POWER-ON FAIL: $failed of $runs random-start runs failed"
  exit 1
fi
echo "POWER-ON PASS: $runs of $runs random-start runs"
