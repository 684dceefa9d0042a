# SLICE CLOCK
# In function and BIST the slice clock pin carries clk_core through its group's mux.
set slice_clock clk_core
set slice_period 1176
create_clock -name $slice_clock -period $slice_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks $slice_clock]
set_clock_uncertainty -hold 8 [get_clocks $slice_clock]
