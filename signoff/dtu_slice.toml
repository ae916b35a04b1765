include = "signoff/dtu_slice.limits.toml"
design = "designs/dtu_slice.json"

[vars]
slice_dir = "build/dtu_slice"

[files]
synth = "$slice_dir/synth.v"
odb = "$slice_dir/eco.odb"
gds = "$slice_dir/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtu_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

# The top's macros, for the top bench that tests the slice where it stands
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
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties the scan outputs low"

# PORT BUDGETS
# The slice's own budgets, one set for all four placements; the document "Port budgets" derives them.
[[timing.port]]
name = ["frag_valid", "frag_depth*", "frag_cover*", "frag_func*", "frag_tile*", "frag_row*"]
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["frag_ready"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["pass_*"]
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
