# Psyllidon-VTU partition sign-off
include = "signoff/vtu_slice.limits.toml"
design = "designs/vtu_slice.json"
patience = 3

[files]
synth = "build/vtu_slice/synth.v"
odb = "build/vtu_slice/final.odb"
gds = "build/vtu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtu_slice/shift.sdc"]

# Boundary budgets, one set for all four placements
# The top's side of each boundary path takes 600 ps of the 930 ps that a
# path across the levels has; the split is derived in the specification.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.695]
output_ns = [0.0, 0.636]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement after synthesis"

[[allow]]
what = "constant_output"
names = ["steps[2]"]
reason = "with ENGINES = 1 a slice counts at most two voxel tests a cycle (one engine step and one first test), so the top bit of the count stays 0; the port keeps three bits for the plan's range of ENGINES"
