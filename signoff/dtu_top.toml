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
lef = "build/dtu_slice/routed/dtu_slice.lef"
gds = "build/dtu_slice/eco.gds"
lib = { slow = "build/dtu_slice/routed/dtu_slice_SS.lib", fast = "build/dtu_slice/routed/dtu_slice_FF.lib", typical = "build/dtu_slice/routed/dtu_slice_TT.lib" }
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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["l2_rd_req_addr[0]", "l2_rd_req_addr[1]", "l2_rd_req_addr[2]", "l2_rd_req_addr[3]", "l2_rd_req_addr[4]", "l2_wr_addr[0]", "l2_wr_addr[1]", "l2_wr_addr[2]", "l2_wr_addr[3]", "l2_wr_addr[4]"]
reason = "L2 addresses are 32-byte aligned, so their bits 4:0 are tied low"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the registers are 32-bit words, so bits 1:0 of the byte address are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "both resets are asynchronous inputs, each taken into its clock domains by two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level"]
reason = "the four-phase request level of the register port, from reg_clk into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.busy_level", "u_regs.ack_level"]
reason = "the core side's busy and acknowledge levels, from core_clk back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.host_write", "u_regs.host_word", "u_regs.host_wdata"]
reason = "access fields loaded before the request rises and held until the core has dropped busy; core_clk reads them only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data held while the acknowledge level is high; reg_clk loads it only after the synchronised acknowledge"

# PROJECT CHECKS THAT MUST SEE THEIR FAULT
[[fault]]
patch = "tests/faults/fourstate_no_reset.patch"
command = "bash scripts/fourstate.sh"
says = "FOURSTATE FAIL"
