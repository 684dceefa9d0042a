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

# Repairs answer the constraints' limits alone. The router's own cures of
# nets that switching neighbours could throw (sharper edges into and over
# hardened blocks, buffers ahead of resets) are turned off, since no limit
# asks for them. The setting is kept in the database.
proc repair_to_limits_only {} {
    set_signoff_parts -noise_cures 0
}
