# cid_slice: correlator slice, hardened partition placed four times in cid_top
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the planned 17,000 cells of one slice

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% per rail; the top takes 2%

[routing]
top_layer = "Metal4"           # slice signals on Metal1 to Metal4
top_supply_layer = "Metal5"    # Metal5 straps

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.41
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# outline at the slice's utilization target of 58% for the area measured at RTL freeze; the floor
# leaves 10% for cell area recovered after release 1.2, since the utilization target then asks for a
# smaller outline
[[goal]]
figure = "die_area_um2"
min = 610000
max = 696000
