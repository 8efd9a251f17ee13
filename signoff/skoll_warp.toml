include = ["signoff/skoll_warp.limits.toml", "signoff/skoll_warp_bumps.toml"]
design = "design.json"

[vars]
slice_views = "build/warp_slice/abstract"

[files]
synth = "build/skoll_warp/synth/synth.v"
def = "build/skoll_warp/final.def"
gds = "build/skoll_warp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/skoll_warp.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/skoll_warp.sdc"]
vars = { TIMING_MODE = "shift" }

# Power comes from the workload at the signed-off register clock of 10 ns;
# the bench's own runs program the registers at 1.25 ns to save time.
[power]
workload = "+test=workload"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "warp_slice"
lef = "$slice_views/warp_slice.lef"
gds = "build/warp_slice/final.gds"
lib = { slow = "$slice_views/warp_slice_slow.lib", typical = "$slice_views/warp_slice_typical.lib", fast = "$slice_views/warp_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.port_req", "u_csr.ack_clk"]
reason = "request and acknowledge of the register port handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.port_write", "u_csr.port_addr", "u_csr.port_wdata", "u_csr.read_data"]
reason = "the port registers load only as an access starts, after the synchronized acknowledge of the last one has fallen, and hold until the next start, which waits until csr_ack of this one has been 1 at a reg_clk edge; the clk side loads them only under the synchronized request, and a clk side reset that stops csr_ack from rising keeps the request high until the access is done again; read_data changes only as the clk side does an access, and the port side takes it only on that access's synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through reset_sync; on reg_clk, rst_n reaches only u_ack_rst_sync, whose output csr_ack alone samples, to stop it rising from the first edge after the assertion; the port's record of an answered access follows csr_ack's own value at the next edge, so an assertion near an edge cannot part the two"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice_l*.scan_in", "u_slice_r*.scan_in"]
modes = ["func"]
reason = "chain inputs carry shift data only; in func scan_en holds every scan flop on its functional input, so the constraints take them off setup and keep their hold check"

[[allow]]
what = "constant_output"
names = ["fab_req_data[40]", "fab_req_data[41]", "fab_req_data[42]", "fab_req_data[43]", "fab_req_data[44]", "fab_req_data[45]", "fab_req_data[46]", "fab_req_data[47]"]
reason = "a tile request carries its beat count less one (15 at 64 entries) in bits 45:40 and two spare bits, all fixed by TILE_ENTRIES"

[[allow]]
what = "constant_output"
names = ["pix_l_data[30]", "pix_l_data[31]", "pix_r_data[30]", "pix_r_data[31]"]
reason = "a pixel is RGB 10:10:10 in bits 29:0 of the 32-bit stream; bits 31:30 are 0"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the two low address bits are not decoded"

# Hand-off views, written by make handoff and committed by make views
[[rebuilt]]
committed = "views/skoll_warp/skoll_warp.lef"
built = "build/handoff/skoll_warp/skoll_warp.lef"

[[rebuilt]]
committed = "views/skoll_warp/skoll_warp_slow.lib"
built = "build/handoff/skoll_warp/skoll_warp_slow.lib"

[[rebuilt]]
committed = "views/skoll_warp/skoll_warp_typical.lib"
built = "build/handoff/skoll_warp/skoll_warp_typical.lib"

[[rebuilt]]
committed = "views/skoll_warp/skoll_warp_fast.lib"
built = "build/handoff/skoll_warp/skoll_warp_fast.lib"
