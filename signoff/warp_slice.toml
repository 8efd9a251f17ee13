include = "signoff/warp_slice.limits.toml"
design = "designs/warp_slice.json"

[files]
synth = "build/warp_slice/synth/synth.v"
def = "build/warp_slice/final.def"
gds = "build/warp_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/warp_slice.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/warp_slice.sdc"]
vars = { TIMING_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The spine around the slice in its bench reads the mesh SRAMs
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.4999]
output_ns = [-0.02, 0.4999]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 5.5]
output_ns = [-0.02, 5.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
