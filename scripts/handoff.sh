#!/usr/bin/env bash
# Hand-off views of both levels from the databases that sign-off judged, into build/handoff.
set -euo pipefail
cd "$(dirname "$0")/.."

run_name=${RUN_NAME:?name the run whose build this is, as RUN_NAME}
signoff_dir=${SIGNOFF_DIR:-build/signoff}
out=build/handoff
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
export FLOW_THREADS=${FLOW_THREADS:-4}
export DONT_USE=${DONT_USE:-"*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"}
rm -rf "$out"
mkdir -p "$out/logs"

# INPUTS
inputs=(build/dtu_slice/eco.odb build/dtu_slice/eco.gds build/dtu_slice/eco.v build/dtu_top/eco.odb
  build/dtu_top/eco.gds build/dtu_top/eco.v build/dtu_slice/routed/dtu_slice.lef)
for corner in SS FF; do
  inputs+=("build/dtu_slice/routed/dtu_slice_$corner.lib")
  for level in dtu_slice dtu_top; do
    inputs+=("$signoff_dir/$level/parasitics/$corner.spef")
  done
done
for file in "${inputs[@]}"; do
  if [ ! -s "$file" ]; then
    echo "handoff: missing input $file"
    exit 1
  fi
done

# LAYOUT, NETLISTS, PARASITICS AND CONSTRAINTS
for level in dtu_slice dtu_top; do
  cp "build/$level/eco.gds" "$out/$level.gds"
  cp "build/$level/eco.v" "$out/$level.v"
  for corner in SS FF; do
    cp "$signoff_dir/$level/parasitics/$corner.spef" "$out/${level}_$corner.spef"
  done
  for mode in func shift; do
    cp "constraints/$level.$mode.sdc" "$out/"
  done
  cp "constraints/$level.common.sdc" "$out/"
done

# ABSTRACTS AND TIMING VIEWS
# The slice's are the ones that the top was built and signed off with. The top's are written here, one session
# for the abstract and one for each corner.
cp build/dtu_slice/routed/dtu_slice.lef "$out/"
for corner in SS FF; do
  cp "build/dtu_slice/routed/dtu_slice_$corner.lib" "$out/"
done
top_env=(LEVEL=dtu_top BUILD_DIR=build/dtu_top SDC_FILE=constraints/dtu_top.func.sdc SLICE_DIR=build/dtu_slice/routed
  HANDOFF_DIR="$out")
env "${top_env[@]}" FLOW_CORNERS=SS VIEW=lef openroad -no_splash -exit -threads "$FLOW_THREADS" handoff/views.tcl \
  >"$out/logs/dtu_top_lef.log" 2>&1
for corner in SS FF; do
  env "${top_env[@]}" FLOW_CORNERS=$corner VIEW=lib SPEF="$out/dtu_top_$corner.spef" \
    openroad -no_splash -exit -threads "$FLOW_THREADS" handoff/views.tcl >"$out/logs/dtu_top_$corner.log" 2>&1
done
for file in dtu_top.lef dtu_top_SS.lib dtu_top_FF.lib; do
  [ -s "$out/$file" ] || { echo "handoff: $file not written, see $out/logs"; exit 1; }
done

# PIN ORDER
# The committed pin order must be the one of this layout.
env BUILD_DIR=build/dtu_top PIN_ORDER="$out/dtu_top.pins" openroad -no_splash -exit handoff/pin_order.tcl \
  >"$out/logs/pin_order.log" 2>&1
if ! cmp -s "$out/dtu_top.pins" handoff/dtu_top.pins; then
  echo "handoff: handoff/dtu_top.pins differs from the layout's pin order ($out/dtu_top.pins)"
  exit 1
fi

# FLAT TIMING
if ! bash scripts/flat_timing.sh >"$out/logs/flat_timing.log" 2>&1; then
  echo "handoff: flat timing failed, see $out/logs/flat_timing.log"
  exit 1
fi
cp -r build/flat_timing/top "$out/flat_timing"

# MANIFEST
commit=$(git rev-parse --short HEAD)
{
  echo "Hand-off views of dtu_top and dtu_slice, run $run_name, commit $commit"
  echo
  echo "dtu_top.gds, dtu_slice.gds          layout after the ECO; the top takes the slice from dtu_slice.gds"
  echo "dtu_top.lef, dtu_slice.lef          abstracts: pins on their layers and edges, obstructions per layer"
  echo "dtu_top_SS.lib, dtu_top_FF.lib      timing models of the top at SS and FF, no driving cell"
  echo "dtu_slice_SS.lib, dtu_slice_FF.lib  timing models of the slice at SS and FF, no driving cell"
  echo "dtu_top.v, dtu_slice.v              gate-level netlists after the ECO"
  echo "*_SS.spef, *_FF.spef                sign-off's extraction of each level; the kit's extraction rules have"
  echo "                                    one corner, so the two files of a level are the same"
  echo "*.func.sdc, *.shift.sdc, *.common.sdc  constraints of each mode; each mode file sources constraints/LEVEL.common.sdc"
  echo "                                    and the sign-off command's /opt/signoff/sdc.tcl for the port budgets"
  echo "dtu_top.pins                        pin order of dtu_top, edge by edge (same as handoff/dtu_top.pins)"
  echo "flat_timing/                        flat timing of both levels with extracted parasitics, func and shift"
  echo "                                    at SS and FF, with the worst slack per slice pin group and placement"
} >"$out/MANIFEST.txt"
ls -l "$out" | tail -n +2 >>"$out/MANIFEST.txt"
echo "handoff: views written to $out (run $run_name, commit $commit)"
