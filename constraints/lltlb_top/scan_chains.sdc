# SCAN CHAINS
# The first chains run through the slices in order, those of slice s in group
# s mod 4. The top's own chains follow, group by group.
set slice_chains 14
set group_chains 5   ;# the top's own in each group
set all_chains [expr {8 * $slice_chains + 4 * $group_chains}]
for {set chain 0} {$chain < $all_chains} {incr chain} {
    if {$chain < 8 * $slice_chains} {
        set group [expr {($chain / $slice_chains) % 4}]
    } else {
        set group [expr {($chain - 8 * $slice_chains) / $group_chains}]
    }
    set_input_delay {*}$phase_outside($group) -max $budget [get_ports "scan_in[$chain]"]
    set_input_delay {*}$phase_outside($group) -min 0 [get_ports "scan_in[$chain]"]
    set_output_delay {*}$phase_outside($group) -max $budget [get_ports "scan_out[$chain]"]
    set_output_delay {*}$phase_outside($group) -min 0 [get_ports "scan_out[$chain]"]
}
