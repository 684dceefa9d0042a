set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_func.sdc

# MODE
set_case_analysis 0 [get_ports test_mode]   ;# BIST runs at speed with the group muxes on clk_core
set_case_analysis 0 [get_ports scan_en]     ;# BIST: every scan flop takes its D input

source $sdc_dir/port_drive.sdc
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
source $sdc_dir/bist_start.sdc

source $sdc_dir/crossings.sdc
