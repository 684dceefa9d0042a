# RESETS
# The resets arrive at any time, with no relation to a clock edge. Each has
# an input delay on clk_core, so that every input has one, counted from the
# clock's source rather than from the registers' mean arrival: under
# -ignore_clock_latency the bound below then holds the way from the pin to
# the synchronizers alone. Counted from a reference register, it would also
# hold that register's latency (about 0.8 ns at SS).
set inputs [get_ports {rst_core_n rst_fabric_n}]
set_input_delay -clock clk_core -max 0 $inputs
set_input_delay -clock clk_core -min 0 $inputs

# Reset assertion is asynchronous and release passes two-flop synchronizers,
# so the way from a reset pin to each synchronizer stage is bounded in delay
# instead of being timed to a clock edge. 1 ns is the specification's
# longest bound on a crossing or asynchronous input. The synchronizers stay
# out of the scan chains and keep their reset pins in test mode too, so the
# bound holds in every mode. scripts/check_scan_ports.tcl proves on the
# final netlist that these pins reach only registers inside synchronizers,
# so the hold false path below drops no check on any other register.
set_max_delay 1000 -ignore_clock_latency -from $inputs
# reset removal is settled by the synchronizers, so no hold check holds
set_false_path -hold -from $inputs
