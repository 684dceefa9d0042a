source [file join [file dirname [info script]] .. .. constraints lltlb_top shift.sdc]

# Phase 1 rises half a clk_core period after phase 0 (625 ps) instead of one.
create_generated_clock -name clk_shift1 -source [get_ports clk_core] -edges {2 6 10} \
    [get_pins {u_test_ctrl.group[1].u_clock_mux/u_mux/B1}]
