set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_capture.sdc

# MODE
set_case_analysis 1 [get_ports test_mode]   ;# capture: the tester holds test mode on
set_case_analysis 0 [get_ports scan_en]     ;# capture: every scan flop takes its D input

source $sdc_dir/port_drive.sdc
source $sdc_dir/derate.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $slice_clock]
source $sdc_dir/crossbar_ports.sdc
source $sdc_dir/control_ports.sdc
source $sdc_dir/test_ports.sdc
