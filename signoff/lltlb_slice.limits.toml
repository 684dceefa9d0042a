kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000 instances

[limits]
ir_drop_pct = 0.6                  # slice share of 2.4% at peak workload (3% at 1.25 x peak)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

[[timing.clock]]
name = ["clk_shift*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan capture (test_mode high, scan_en low), on the group's phase.
[[timing.clock]]
name = ["clk_shift*"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Outline fixed at RTL freeze: 165.996 x 129.87 um, routed utilization 53%.
[[goal]]
figure = "die_area_um2"
max = 21558
