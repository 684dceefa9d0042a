kind = "block"
kit = "asap7"
cells = 32000                      # twice the planned 16,000 instances of the top's own

[limits]
ir_drop_pct = 1.8                  # top share of 2.4% at peak workload (3% at 1.25 x peak)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[timing]
max_delay_ns = 1.0                 # longest bound on a crossing or asynchronous input

[[timing.clock]]
name = ["clk_shift*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan capture (test_mode high, scan_en low), where the groups capture on
# their phases in order.
[[timing.clock]]
name = ["clk_shift*"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["clk_core"]
modes = ["capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_fabric"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = ["core*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["walk_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[goal]]
figure = "bench_min_hit_lookups_per_kcycle"
min = 8000                         # eight lookups a cycle on uniformly interleaved traffic

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 10

# Outline fixed at RTL freeze: 702.54 x 351.27 um (2:1), from the slice's
# routed area at 53% and channels of at most 12 um.
[[goal]]
figure = "die_area_um2"
max = 246782
