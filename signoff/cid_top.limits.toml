# cid_top: carrier-ID detector bank, top level with four cid_slice partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 72000                  # twice the planned 36,000 cells of the top's own logic (hand count 14,000, corrected at first synthesis)

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; each slice takes 1%

[routing]
top_layer = "Metal5"           # top signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # power on Metal5, TopMetal1 and TopMetal2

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

# sample links, channelizer adjacent
[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

# result, host interface across the die
[[timing.port]]
name = "res*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# configuration ring data, against ring_clk
[[timing.port]]
name = "ring_s*"
modes = ["func"]
input_ns = [0.0, 16.0]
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

# throughput: one carrier context switch
[[goal]]
figure = "bench_switch_cycles"
max = 160

# update path: at most 8 cycles from the slice's output register to the bank write
[[goal]]
figure = "bench_max_update_latency_max"
max = 8

# update path: the same count for every bank
[[goal]]
figure = "update_latency_spread"
value = "bench_max_update_latency_max - bench_min_update_latency_min"
max = 0

# outline at the utilization targets (52% top, 58% slice) for the areas measured at RTL freeze; the
# floor leaves 10% for area recovered after release 1.2
[[goal]]
figure = "die_area_um2"
min = 7400000
max = 8440000
