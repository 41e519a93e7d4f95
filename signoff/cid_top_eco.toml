# Carrier-ID detector bank, release 1.2: the routed 1.1 top with the switch_cycles ECO. The patched RTL,
# bench, reference model and cases are built from eco/ into build/eco/src by make eco-sources, and the
# ECO stage writes the layout to build/eco/cid_top.
include = ["signoff/cid_top.limits.toml", "signoff/cid_top.supply.toml", "signoff/cid_top_eco.frozen.toml"]
design = "designs/cid_top_eco.json"
patience = 4

# The resynthesized patched RTL, which equiv compares with the ECO'd netlist
[files]
synth = "build/eco/synth/cid_top.v"
def = "build/eco/cid_top/final/cid_top.def"
gds = "build/eco/cid_top/final/cid_top.gds"

# Size of the ECO, bounded from the patch: 114 copied gates, 6 new registers with their scan delay cells,
# and about 40 repair buffers, with twice that in hand; the old cones that go dead (about 45 cells); no
# start cell moves. About 300 nets are new or touched, and the detailed router rips up and reroutes
# neighbouring nets to make room for them: a first bound of twice the touched nets (600) left that out and
# was missed at 847 (run 25, E8: 2.2 neighbours for each touched net), so the bound counts three.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1200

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

# The slice's timing views from its sign-off extraction, written as those that the top was laid out with
# and handed over as they are
[[macro]]
name = "cid_slice"
lef = "build/flow/cid_slice/views/cid_slice.lef"
gds = "build/flow/cid_slice/final/cid_slice.gds"
lib = { slow = "build/flow/cid_slice/signoff_views/cid_slice_slow.lib", typical = "build/flow/cid_slice/signoff_views/cid_slice_typ.lib", fast = "build/flow/cid_slice/signoff_views/cid_slice_fast.lib" }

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

# Lockup latches that the scan stitching puts where a chain changes clock domain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the core and ring domains of a chain"

# Crossings between core_clk and ring_clk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rstsync.meta", "u_core_rstsync.stable"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-stage reset synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rstsync.meta", "u_ring_rstsync.stable"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously and released through a two-stage reset synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.cap_request", "u_ring.ring_live", "u_ring.ack", "u_ring.cap_ack", "u_ring.reload"]
reason = "the ring handshake: request, capture request and ring-alive levels into core_clk, acknowledges and the reload level into ring_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
to = ["u_seq.config_stage"]
reason = "the ring shadow is held from the request until the acknowledge returns; the core stages it only when the synchronized request is seen, and applies it only if the synchronized request and ring liveness stay high for 16 cycles after, so a copy torn by a ring reset is discarded"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_low", "u_ring.snapshot_latency", "u_ring.snapshot_applies"]
to = ["u_ring.shift_reg"]
reason = "the status snapshot is held from the capture acknowledge on; the ring loads it only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan chain inputs: scan_en holds every flop on its functional input in func mode, so the path carries no data"
