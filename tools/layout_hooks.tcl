# Commands of laypnr's own that the layout stages call through these procs.
# Another router can supply its own file with the same procs, or none.

# Post-route repair: timing and limits on extracted wires, rerouted and
# extracted again, then the last router markers.
proc repair_routed_design {setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
    finish_route
}

# Opens, dead ends and rings in the routed metal.
proc check_routed_wiring {} {
    return [check_wiring]
}
