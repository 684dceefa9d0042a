set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_shift.sdc

# MODE
set_case_analysis 1 [get_ports test_mode]   ;# shift: group muxes pass the phases, resets are held released
set_case_analysis 1 [get_ports scan_en]     ;# shift: every scan flop takes its scan input, clock gates are open

# With scan_en at 1 every scan flop loads SI, so its D input is never
# captured. Its D checks are dropped, because across groups they would time
# functional paths against the 1.25 ns phase offset.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

# scan_en also holds every clock gate open through SE, so the enable is not
# sampled in shift and its check across groups is dropped the same way.
set_disable_timing -from CLK -to ENA [get_lib_cells */ICGx*]

source $sdc_dir/port_drive.sdc
source $sdc_dir/derate.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source $sdc_dir/phase_ports.sdc
source $sdc_dir/async_inputs.sdc

# BIST START
# bist_start's first synchronizer stage is a scan flop, whose D input is not
# timed in shift, so the pin reaches no timed register here. The tester
# holds it still like test_mode and scan_en, so it takes their budget.
set_input_delay {*}$phase_outside(0) -max $budget [get_ports bist_start]
set_input_delay {*}$phase_outside(0) -min 0 [get_ports bist_start]
