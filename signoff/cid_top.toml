# Carrier-ID detector bank, top level with four cid_slice partitions
include = "signoff/cid_top.limits.toml"
design = "designs/cid_top.json"
patience = 4

[files]
synth = "build/flow/cid_top/synth/cid_top.v"
def = "build/flow/cid_top/final/cid_top.def"
gds = "build/flow/cid_top/final/cid_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/cid_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cid_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "cid_slice"
lef = "build/flow/cid_slice/views/cid_slice.lef"
gds = "build/flow/cid_slice/final/cid_slice.gds"
lib = { slow = "build/flow/cid_slice/views/cid_slice_slow.lib", typical = "build/flow/cid_slice/views/cid_slice_typ.lib", fast = "build/flow/cid_slice/views/cid_slice_fast.lib" }

# Drive and load of every port, as the constraints set them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# In func mode scan_en holds every flop on its functional input, so the scan
# ports and the unused test clock time no functional path; 1 ns keeps them timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# In shift mode the clock muxes pass scan_clk, and every other input and
# output gets 20 ns of the 50 ns shift period.
[[timing.port]]
name = "clk"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "ring_clk"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"
