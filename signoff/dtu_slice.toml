include = "signoff/dtu_slice.limits.toml"
design = "designs/dtu_slice.json"

[files]
synth = "build/dtu_slice/1_synth.v"
odb = "build/dtu_slice/6_final.odb"
gds = "build/dtu_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtu_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties the scan outputs low"
