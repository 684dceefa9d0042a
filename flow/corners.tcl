# TWO CORNERS
# The stages from the clock tree on repair setup at the slow corner and hold
# at both, so the kit is read once for each corner.
proc read_kit_corners {} {
    foreach lef [flow_env FLOW_LEFS] {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib [flow_env FLOW_LIBS] {
        read_liberty -corner slow $lib
    }
    foreach lib [flow_env FLOW_FAST_LIBS] {
        read_liberty -corner fast $lib
    }
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}
}

# The port budgets follow the built tree, so the constraints are read again
# once it stands. Each budget counts from the register nearest the mean clock
# arrival, which is chosen as the constraints are read, so a stage reads them
# again once its wires are estimated or extracted. Read on cells alone, the
# choice falls away from the mean, and hold at the ports is padded for it.
proc read_constraints_built {} {
    set ::clock_tree_built 1
    read_sdc [flow_env FLOW_SDC]
    set_propagated_clock [all_clocks]
    source $::platform/setRC.tcl
}
