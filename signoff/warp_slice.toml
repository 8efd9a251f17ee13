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

# Revised port budgets, as shares of the period in the constraints
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.02, 0.419]

[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.02, 0.415]
output_ns = [-0.02, 0.365]

[[timing.port]]
name = "treq_*"
modes = ["func"]
input_ns = [0.02, 0.365]
output_ns = [-0.02, 0.379]

[[timing.port]]
name = "px_*"
modes = ["func"]
input_ns = [0.02, 0.449]
output_ns = [-0.02, 0.355]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.02, 0.549]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.4999]
output_ns = [-0.02, 0.4999]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The shares apply in shift too, at its 10 ns period
[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.02, 4.61]

[[timing.port]]
name = "vtx_*"
modes = ["shift"]
input_ns = [0.02, 4.56]
output_ns = [-0.02, 4.01]

[[timing.port]]
name = "treq_*"
modes = ["shift"]
input_ns = [0.02, 4.01]
output_ns = [-0.02, 4.17]

[[timing.port]]
name = "px_*"
modes = ["shift"]
input_ns = [0.02, 4.94]
output_ns = [-0.02, 3.90]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.02, 6.04]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 5.5]
output_ns = [-0.02, 5.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["fill_data[120]", "fill_data[121]", "fill_data[122]", "fill_data[123]", "fill_data[124]", "fill_data[125]", "fill_data[126]", "fill_data[127]", "fill_data[248]", "fill_data[249]", "fill_data[250]", "fill_data[251]", "fill_data[252]", "fill_data[253]", "fill_data[254]", "fill_data[255]"]
reason = "a bank word holds four 30-bit pixels in bits 119:0, so the top 8 bits of each of the beat's two words carry nothing"

[[allow]]
what = "unread_input"
names = ["fill_entry[6]"]
reason = "the entry port is 7 bits wide for 128 tile entries; at the built size of 64 entries its top bit is always 0"

[[allow]]
what = "unread_input"
names = ["slice_id[2]"]
reason = "a slice works alike for both eyes, since the spine gives each eye its own vertex bus and tags its requests; the eye bit stays on the port so that one master serves all eight"

# The slice alone from frame start through band 37, so that both passes reach
# mesh cell row 3. The third run starts its frame one cycle later, at the other
# parity of the cycles since reset, which the top-level bench does not choose.
[[extra_bench]]
top = "warp_slice_tb"
files = ["tb/warp_bench_pkg.sv", "tb/warp_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lens +strip=0 +seed=1", "+test=alias +strip=3 +latency=150 +seed=2", "+test=lens +strip=1 +bands=4 +quiet=201 +seed=3"]

# Hand-off views, written by make handoff and committed by make views
[[rebuilt]]
committed = "views/warp_slice/warp_slice.lef"
built = "build/handoff/warp_slice/warp_slice.lef"

[[rebuilt]]
committed = "views/warp_slice/warp_slice_slow.lib"
built = "build/handoff/warp_slice/warp_slice_slow.lib"

[[rebuilt]]
committed = "views/warp_slice/warp_slice_typical.lib"
built = "build/handoff/warp_slice/warp_slice_typical.lib"

[[rebuilt]]
committed = "views/warp_slice/warp_slice_fast.lib"
built = "build/handoff/warp_slice/warp_slice_fast.lib"
