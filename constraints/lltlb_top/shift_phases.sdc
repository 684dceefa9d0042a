# SHIFT PHASES
# The Johnson counter in the test controller divides clk_core by four. Phase g
# rises on the counter's edge g + 1 after test entry, 1.25 ns after phase g - 1.
# Each phase is defined on the phase input of its group's clock mux, past the
# counter and its inverters, and phase 0 also on the fabric clock mux.
create_generated_clock -name clk_shift0 -source [get_ports clk_core] -edges {1 5 9} \
    [get_pins {u_test_ctrl.group[0].u_clock_mux/u_mux/B1 u_test_ctrl.u_fabric_clock_mux/u_mux/B1}]
# phase 1, one clk_core period after phase 0
create_generated_clock -name clk_shift1 -source [get_ports clk_core] -edges {3 7 11} \
    [get_pins {u_test_ctrl.group[1].u_clock_mux/u_mux/B1}]
# phase 2, the inverse of phase 0
create_generated_clock -name clk_shift2 -source [get_ports clk_core] -edges {5 9 13} \
    [get_pins {u_test_ctrl.group[2].u_clock_mux/u_mux/B1}]
# phase 3, the inverse of phase 1
create_generated_clock -name clk_shift3 -source [get_ports clk_core] -edges {7 11 15} \
    [get_pins {u_test_ctrl.group[3].u_clock_mux/u_mux/B1}]

set_clock_uncertainty -setup 150 [get_clocks {clk_shift0 clk_shift1 clk_shift2 clk_shift3}]
set_clock_uncertainty -hold 8 [get_clocks {clk_shift0 clk_shift1 clk_shift2 clk_shift3}]
