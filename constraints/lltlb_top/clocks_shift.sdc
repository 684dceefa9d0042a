# CORE CLOCK
# The tester drives clk_core at 800 MHz in test mode.
set core_period 1250
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# SHIFT PHASES
set phase_period [expr {4 * $core_period}]
source [file join [file dirname [info script]] shift_phases.sdc]
