set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_capture.sdc

# MODE
set_case_analysis 1 [get_ports test_mode]   ;# capture: group muxes pass the phases, resets are held released
set_case_analysis 0 [get_ports scan_en]     ;# capture: every scan flop takes its D input, clock gates follow their enables

# The phases give the steady capture rhythm, in which a path from group a
# to group b has 2.5 ns for each step from a to b in the order 0, 1, 2, 3, 0.
# Coming out of shift, a path back to an earlier group or within a group can
# have less than the rhythm gives it (3.75 ns from group 2 to group 0,
# 6.25 ns within group 0), but never less than the 2.5 ns timed here from
# group 3 to group 0.

source $sdc_dir/port_drive.sdc
source $sdc_dir/derate.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source $sdc_dir/phase_ports.sdc
source $sdc_dir/async_inputs.sdc
source $sdc_dir/bist_start.sdc

# SCAN PORTS
# With scan_en held low every scan flop selects D, so a value on scan_in
# reaches no register, and the tester reads scan_out only once scan_en is
# high again. Setup from scan_in and to scan_out is therefore false here;
# hold stays. scripts/check_scan_ports.tcl proves on the final netlists that
# scan_in reaches only SI pins and that scan_out carries only the state of
# the chain's last cell.
set_false_path -setup -from [get_ports scan_in[*]]   ;# SI is deselected while scan_en is 0
set_false_path -setup -to [get_ports scan_out[*]]    ;# sampled by the tester only in shift
