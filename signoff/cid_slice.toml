# Correlator slice, hardened and placed four times in cid_top
include = ["signoff/cid_slice.limits.toml", "signoff/cid_slice.supply.toml"]
design = "designs/cid_slice.json"
patience = 3

[files]
synth = "build/flow/cid_slice/synth/cid_slice.v"
def = "build/flow/cid_slice/final/cid_slice.def"
gds = "build/flow/cid_slice/final/cid_slice.gds"

# The memories of the top, which the slice's bench instantiates around it
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cid_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cid_slice.shift.sdc"]

# Slice port budgets, from the block specification (Budgets, Slice port budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[[timing.port]]
name = "ring_si"
modes = ["func"]
input_ns = [0.0, 23.0]

[[timing.port]]
name = "ring_so"
modes = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_en"
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_upd"
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_cap"
modes = ["func"]
input_ns = [0.0, 16.0]

# Lockup latches that the scan stitching puts where a chain changes clock domain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the core and ring domains of a chain"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the test clock muxes and reset bypasses sit at the top; the slice keeps the port so its abstract matches the top's wiring"

# Crossings into the slice
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is released synchronously to core_clk by the top's reset synchronizer and reaches the slice as a timed signal"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset is released synchronously to ring_clk by the top's reset synchronizer and reaches the slice as a timed signal"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "strapped by tie cells at the top and never changes"

[[crossing]]
scheme = "other"
from = ["u_ring.shadow"]
to = ["u_input.stage_seed", "u_input.stage_step"]
reason = "the update handshake holds the ring shadow stable from before the top's synchronizer sees the request until after this copy, which ctl_load enables; a ring reset that meets the copy makes the top withhold ctl_apply, so a torn copy never reaches the working registers; the ring handshake model checks the order"

# Power on the sustained workload at the typical corner: 10% below release 1.2's 25.27 mW (run 29)
[[goal]]
figure = "power_mw"
max = 22.7
