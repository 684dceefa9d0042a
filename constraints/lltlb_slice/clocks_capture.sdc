# SLICE CLOCK
# In capture the slice clock pin carries its group's 100 MHz phase.
set slice_clock clk_shift
set slice_period 10000
create_clock -name $slice_clock -period $slice_period [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks $slice_clock]
set_clock_uncertainty -hold 8 [get_clocks $slice_clock]
