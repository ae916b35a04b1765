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

# LAYOUT, NETLISTS AND PARASITICS
for level in dtu_slice dtu_top; do
  cp "build/$level/eco.gds" "$out/$level.gds"
  cp "build/$level/eco.v" "$out/$level.v"
  for corner in SS FF; do
    cp "$signoff_dir/$level/parasitics/$corner.spef" "$out/${level}_$corner.spef"
  done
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

# CONSTRAINTS
# Each mode file is written with its common part inline and its port budgets against the register clock pin that
# at_mean_arrival picks on this layout, since the sign-off files source others by repository paths and measure the
# tree of whatever session reads them.

# Each written file is read in an empty folder outside the checkout, so that a path into the repository fails here as
# it would for the integrator.
check_sdc() {
  local level=$1 mode=$2 folder=$3 signoff_read=$4 log=$5
  local work joined problems=()
  work=$(mktemp -d)
  cat >"$work/read.tcl" <<'TCL'
set level $::env(LEVEL)
set folder $::env(HANDOFF_DIR)
set lib $::env(PLATFORM_DIR)/lib/NLDM
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  read_liberty $lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {$level eq "dtu_slice"} {
  read_liberty $lib/fakeregfile_128x64.lib
} else {
  read_liberty $lib/fakeram_256x64.lib
  read_liberty $lib/fakeram7_256x256.lib
  read_liberty $folder/dtu_slice_SS.lib
}
puts "check: libraries read"

read_verilog $folder/$level.v
link_design $level
read_sdc $folder/$level.$::env(MODE).sdc
write_sdc -no_timestamp read.sdc

set stream [open ports.txt w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $stream [get_full_name $port]
}
close $stream
TCL
  (cd "$work" && env LEVEL="$level" MODE="$mode" HANDOFF_DIR="$folder" sta -no_splash -exit read.tcl) >"$log" 2>&1 ||
    problems+=("sta exited with status $?")

  # Errors and warnings
  grep -qx "check: libraries read" "$log" || problems+=("libraries not read")
  grep -Eq '^(Error|\[ERROR)' "$log" && problems+=("errors in the log")
  sed -n '/^check: libraries read$/,$p' "$log" | grep -Eq '^(Warning|\[WARNING)' &&
    problems+=("warnings after the libraries")

  # The sign-off read has its clocks propagated by at_mean_arrival, and a derate on a lib cell once for each corner.
  if [ ! -s "$work/read.sdc" ] || [ ! -s "$signoff_read" ]; then
    problems+=("constraints as read not written")
  elif ! diff <(grep -Ev '^(#|$|set_propagated_clock )' "$signoff_read" | LC_ALL=C sort -u) \
      <(grep -Ev '^(#|$)' "$work/read.sdc" | LC_ALL=C sort -u) >"$work/differences.txt"; then
    problems+=("constraints differ from the sign-off SDC as read in the repository")
  fi

  # A delay on every port
  local pattern='^set_(input|output)_delay .* \[get_ports \{([^}]*)\}\]$'
  if [ ! -s "$work/ports.txt" ]; then
    problems+=("no ports listed")
  else
    sed -En "/^set_(input|output)_delay /{/$pattern/!p}" "$work/read.sdc" >"$work/unparsed.txt"
    [ -s "$work/unparsed.txt" ] && problems+=("delay lines not parsed")
    comm -23 <(LC_ALL=C sort -u "$work/ports.txt") \
      <(sed -En "s/$pattern/\\2/p" "$work/read.sdc" | LC_ALL=C sort -u) >"$work/undelayed.txt"
    [ -s "$work/undelayed.txt" ] && problems+=("$(wc -l <"$work/undelayed.txt") ports without a delay")
  fi

  if [ ${#problems[@]} -gt 0 ]; then
    joined=$(printf '%s, ' "${problems[@]}")
    echo "handoff: $level.$mode.sdc does not read on its own: ${joined%, } ($log)"
    grep -E '^(Error|Warning|\[ERROR|\[WARNING)' "$log" | head -n 5 | sed 's/^/    /' || true
    cat "$work"/{differences,unparsed,undelayed}.txt 2>/dev/null | head -n 10 | sed 's/^/    /' || true
    rm -rf "$work"
    return 1
  fi
  echo "handoff: $level.$mode.sdc reads on its own, $(wc -l <"$work/ports.txt") ports with their delays"
  rm -rf "$work"
}

for level in dtu_slice dtu_top; do
  for mode in func shift; do
    log=$out/logs/${level}_${mode}_sdc.log
    if ! env LEVEL=$level BUILD_DIR=build/$level SLICE_DIR=build/dtu_slice/routed HANDOFF_DIR="$out" \
        FLOW_CORNERS="SS FF" SDC_FILE=constraints/$level.$mode.sdc \
        openroad -no_splash -exit -threads "$FLOW_THREADS" handoff/write_sdc.tcl >"$log" 2>&1; then
      echo "handoff: $level.$mode.sdc not written, see $log"
      exit 1
    fi
    check_sdc $level $mode "$PWD/$out" "$out/logs/$level.$mode.signoff_read.sdc" \
      "$out/logs/${level}_${mode}_sdc_check.log" || exit 1
  done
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
  echo "*.func.sdc, *.shift.sdc             constraints of each mode, each read on its own: the common constraints"
  echo "                                    inline, and the port budgets against the register clock pin nearest the"
  echo "                                    mean clock latency of this layout at SS and FF (handoff/write_sdc.tcl)"
  echo "dtu_top.pins                        pin order of dtu_top, edge by edge (same as handoff/dtu_top.pins)"
  echo "flat_timing/                        flat timing of both levels with extracted parasitics, func and shift"
  echo "                                    at SS and FF, with the worst slack per slice pin group and placement"
} >"$out/MANIFEST.txt"
ls -l "$out" | tail -n +2 >>"$out/MANIFEST.txt"
echo "handoff: views written to $out (run $run_name, commit $commit)"
