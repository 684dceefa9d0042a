set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_shift.sdc

# MODE
set_case_analysis 1 [get_ports test_mode]   ;# shift: the tester holds test mode on
set_case_analysis 1 [get_ports scan_en]     ;# shift: every scan flop takes its scan input, clock gates are open

source $sdc_dir/port_drive.sdc
source $sdc_dir/derate.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $slice_clock]
source $sdc_dir/crossbar_ports.sdc
source $sdc_dir/control_ports.sdc
source $sdc_dir/test_ports.sdc
