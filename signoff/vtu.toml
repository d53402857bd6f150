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
