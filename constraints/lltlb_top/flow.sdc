set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_func.sdc
source $sdc_dir/shift_phases.sdc

# test_mode and scan_en stay free here, so that placement and repair see the
# shift paths as well as the functional ones.

# The group and fabric muxes pass either the functional clocks or the phases,
# never both, so no path runs between the two sets.
set_clock_groups -physically_exclusive -group {clk_core clk_fabric} \
    -group {clk_shift0 clk_shift1 clk_shift2 clk_shift3}

# In shift, paths between groups end at D inputs that scan_en masks, so only
# their hold is repaired here; their setup is timed in function on clk_core.
# In capture the same paths get at least 2.5 ns, which the functional
# 1.176 ns repair covers, so the flow carries no capture phases.
foreach launch {0 1 2 3} {
    foreach capture {0 1 2 3} {
        if {$launch != $capture} {
            set_false_path -setup -from [get_clocks clk_shift$launch] -to [get_clocks clk_shift$capture]   ;# masked by scan_en in shift
        }
    }
}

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
set_input_delay {*}$core_outside -max $budget [get_ports scan_in[*]]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in[*]]
source $sdc_dir/async_inputs.sdc
source $sdc_dir/bist_start.sdc

# The chains shift on the phases, so their pins are timed on those here
# as in shift mode, in place of the functional budget above.
set budget [expr {0.2 * 5000}]
foreach group {0 1 2 3} {
    set phase_outside($group) [at_mean_arrival clk_shift$group]
}
source $sdc_dir/scan_chains.sdc
set_input_delay {*}$phase_outside(0) -max $budget [get_ports scan_en]
set_input_delay {*}$phase_outside(0) -min 0 [get_ports scan_en]

# test_mode changes only while the tester holds clk_core still, so no path
# from it is timed in the flow. The sign-off modes hold it by case analysis.
set_false_path -from [get_ports test_mode]

source $sdc_dir/crossings.sdc
