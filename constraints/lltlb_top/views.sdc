set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_func.sdc

# MODE
set_case_analysis 0 [get_ports test_mode]   ;# function: group muxes pass clk_core, resets are live
set_case_analysis 0 [get_ports scan_en]     ;# function: every scan flop takes its D input

# The timing views leave out the port drivers, because the timing model
# would count the clock driver into every arc.
set_load 2 [all_outputs]
source $sdc_dir/derate.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]
source $sdc_dir/core_ports.sdc
source $sdc_dir/walker_port.sdc
source $sdc_dir/ahb.sdc
source $sdc_dir/test_ports.sdc
source $sdc_dir/scan_ports_capture.sdc
source $sdc_dir/async_inputs.sdc

source $sdc_dir/crossings.sdc
