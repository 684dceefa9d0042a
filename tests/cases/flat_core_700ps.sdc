source [file join [file dirname [info script]] .. .. constraints lltlb_top func.sdc]

# clk_core at 700 ps in place of 1176, so that setup inside the slices must fail.
create_clock -name clk_core -period 700 [get_ports clk_core]
