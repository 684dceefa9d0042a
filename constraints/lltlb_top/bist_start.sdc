# BIST START
# bist_start arrives at any time and enters a two-flop synchronizer on
# clk_core. Its input delay counts from the clock's source, as the resets'
# does, so that the bound below holds the way from the pin to the first
# stage alone. shift.sdc times the pin instead, since the first stage is a
# scan flop whose D input is not timed there.
set inputs [get_ports bist_start]
set_input_delay -clock clk_core -max 0 $inputs
set_input_delay -clock clk_core -min 0 $inputs

# The way to the first stage is bounded in delay rather than timed to a
# clock edge, with the resets' 1 ns. scripts/check_scan_ports.tcl proves
# that the pin reaches only that stage.
set_max_delay 1000 -ignore_clock_latency -from $inputs
# a synchronizer's first stage may go metastable, so its hold check says nothing
set_false_path -hold -from $inputs
