include = "signoff/dtu_top.limits.toml"
design = "designs/dtu_top.json"

[files]
synth = "build/dtu_top/synth.v"
odb = "build/dtu_top/final.odb"
gds = "build/dtu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtu_top.shift.sdc"]

[[macro]]
name = "dtu_slice"
lef = "build/dtu_slice/dtu_slice.lef"
gds = "build/dtu_slice/final.gds"
lib = { slow = "build/dtu_slice/dtu_slice_SS.lib", fast = "build/dtu_slice/dtu_slice_FF.lib", typical = "build/dtu_slice/dtu_slice_TT.lib" }
report = "build/signoff/dtu_slice/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/models/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties the top's own scan outputs low"

# PROJECT CHECKS THAT MUST SEE THEIR FAULT
[[fault]]
patch = "tests/faults/fourstate_no_reset.patch"
command = "bash scripts/fourstate.sh"
says = "FOURSTATE FAIL"
