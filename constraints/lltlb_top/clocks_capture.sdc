# CORE CLOCK
# The tester drives clk_core at 800 MHz in test mode.
set core_period 1250
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CAPTURE PHASES
# With scan_en low the counter advances on every second clk_core edge, so
# each phase has a 10 ns period and phase g rises 2.5 ns after phase g - 1.
# The phases are defined on the same mux inputs as the shift phases.
set phase_period [expr {8 * $core_period}]
create_generated_clock -name clk_shift0 -source [get_ports clk_core] -edges {1 9 17} \
    [get_pins {u_test_ctrl.group[0].u_clock_mux/u_mux/B1 u_test_ctrl.u_fabric_clock_mux/u_mux/B1}]
# phase 1, two clk_core periods after phase 0
create_generated_clock -name clk_shift1 -source [get_ports clk_core] -edges {5 13 21} \
    [get_pins {u_test_ctrl.group[1].u_clock_mux/u_mux/B1}]
# phase 2, the inverse of phase 0
create_generated_clock -name clk_shift2 -source [get_ports clk_core] -edges {9 17 25} \
    [get_pins {u_test_ctrl.group[2].u_clock_mux/u_mux/B1}]
# phase 3, the inverse of phase 1
create_generated_clock -name clk_shift3 -source [get_ports clk_core] -edges {13 21 29} \
    [get_pins {u_test_ctrl.group[3].u_clock_mux/u_mux/B1}]

set_clock_uncertainty -setup 150 [get_clocks {clk_shift0 clk_shift1 clk_shift2 clk_shift3}]
set_clock_uncertainty -hold 8 [get_clocks {clk_shift0 clk_shift1 clk_shift2 clk_shift3}]
