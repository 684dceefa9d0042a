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
source $sdc_dir/async_inputs.sdc

source $sdc_dir/crossings.sdc
