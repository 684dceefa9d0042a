set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_func.sdc

# MODE
set_case_analysis 0 [get_ports test_mode]   ;# BIST runs at speed with test mode off
set_case_analysis 0 [get_ports scan_en]     ;# BIST: every scan flop takes its D input

# The engine's select register holds the SRAM input muxes on the engine for
# the whole run. Its flop drives QN, so 0 there selects the engine.
set_case_analysis 0 [get_pins u_bist.select*/QN]

source $sdc_dir/port_drive.sdc
source $sdc_dir/derate.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $slice_clock]
source $sdc_dir/crossbar_ports.sdc
source $sdc_dir/control_ports.sdc
source $sdc_dir/test_ports.sdc
