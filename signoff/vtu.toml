# Psyllidon-VTU top-level sign-off
include = ["signoff/vtu.limits.toml", "signoff/vtu.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/vtu/synth.v"
odb = "build/vtu/final.odb"
gds = "build/vtu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtu/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "vtu_slice"
lef = "build/vtu_slice/views/vtu_slice.lef"
gds = "build/vtu_slice/final.gds"
lib = { slow = "build/vtu_slice/views/vtu_slice_slow.lib", fast = "build/vtu_slice/views/vtu_slice_fast.lib", typical = "build/vtu_slice/views/vtu_slice_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
reason = "both resets are asynchronous at the pins and pass a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement after synthesis"

[[allow]]
what = "constant_output"
names = ["fetch_req_addr[0]", "fetch_req_addr[1]", "fetch_req_addr[2]", "fetch_req_addr[3]"]
reason = "node fetch requests whole 16-byte words, so the address's four low bits are 0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register block answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the two low address bits select nothing"

[[crossing]]
scheme = "static"
from = ["u_slice_ne.steps[2]", "u_slice_nw.steps[2]", "u_slice_se.steps[2]", "u_slice_sw.steps[2]"]
to = ["u_counters.steps[*]_reg"]
reason = "bit 2 of a slice's step count is constant 0 at ENGINES = 1, so the slice's timing view gives the pin no arc from clk"
