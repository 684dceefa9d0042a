set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_func.sdc

# test_mode and scan_en stay free here, so that placement and repair see the
# shift paths as well as the functional ones.

source $sdc_dir/port_drive.sdc
source $sdc_dir/derate.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $slice_clock]
source $sdc_dir/crossbar_ports.sdc
source $sdc_dir/control_ports.sdc
source $sdc_dir/test_ports.sdc
