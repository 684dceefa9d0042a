set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_func.sdc

# The timing views leave out the port drivers, because the timing model
# would count the clock driver into every arc.
set_load 2 [all_outputs]
source $sdc_dir/derate.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $slice_clock]
source $sdc_dir/crossbar_ports.sdc
source $sdc_dir/control_ports.sdc
source $sdc_dir/test_ports.sdc
