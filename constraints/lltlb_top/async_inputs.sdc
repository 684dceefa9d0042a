# ASYNCHRONOUS INPUTS
# The resets and bist_start arrive at any time. Each takes clk_core's 20% as
# its input delay so that the bound below counts from a known arrival.
set outside [at_mean_arrival clk_core]
set inputs [get_ports {rst_core_n rst_fabric_n bist_start}]
set_input_delay {*}$outside -max [expr {0.2 * $core_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs

# Reset assertion is asynchronous and release passes two-flop synchronizers,
# so a reset path is bounded in delay instead of being timed to a clock edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
# reset removal is settled by the synchronizers, not by a hold check
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# bist_start enters a two-flop synchronizer, so only its delay to the first stage is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports bist_start]
# a synchronizer's first stage may go metastable, so its hold check says nothing
set_false_path -hold -from [get_ports bist_start]
