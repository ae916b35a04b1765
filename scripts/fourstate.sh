#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=build/fourstate
mkdir -p "$out"

# RTL_DIR points the run at another copy of the RTL tree, such as one with a deliberate fault.
rtl_dir=${RTL_DIR:-rtl}
rtl=$(echo "$rtl_dir"/common/dtu_pkg.sv $(ls "$rtl_dir"/common/*.sv | grep -v dtu_pkg.sv) "$rtl_dir"/slice/*.sv "$rtl_dir"/top/*.sv | tr "\n" " ")
models="sim/models/fakeram7_256x256.v sim/models/fakeram_256x64.v sim/models/fakeregfile_128x64.v sim/cells/ICGx1_ASAP7_75t_R.v"

# Icarus cannot elaborate the RTL itself, so Yosys writes it out as plain Verilog after proc. No flop gets an
# initial value, so every one starts at X as in the RTL.
yosys -q -l "$out/yosys.log" -p "read_verilog -lib $models; read_slang -D SYNTHESIS $rtl; hierarchy -top dtu_top; proc; bwmuxmap; bmuxmap; demuxmap; opt_clean; write_verilog -noattr $out/dtu_top_plain.v" || { echo "FOURSTATE FAIL: yosys could not read the RTL"; exit 1; }

iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb tb/fourstate_tb.sv "$out/dtu_top_plain.v" $models > "$out/iverilog.log" 2>&1 || { cat "$out/iverilog.log"; echo "FOURSTATE FAIL: iverilog could not build the bench"; exit 1; }

vvp -n "$out/fourstate.vvp" | tee "$out/fourstate.log"
grep -q "^FOURSTATE PASS" "$out/fourstate.log"
