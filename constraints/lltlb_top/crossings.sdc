# FABRIC AND CORE CROSSINGS
# clk_fabric and clk_core are asynchronous. Every path between them enters a
# two-flop synchronizer or is data held stable by the request and acknowledge
# handshake, so it is bounded in delay rather than timed to either clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# fabric to core: held data and synchronizer inputs have no hold relation to clk_core
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# core to fabric: the acknowledge and the core-side read data, bounded the same way
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# core to fabric: held data and synchronizer inputs have no hold relation to clk_fabric
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
