source [file join [file dirname [info script]] common.tcl]

read_kit
read_db [flow_env FLOW_INPUT_DB]
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS
# The routed top's own extraction where it has one, else the placement's
# estimate with the tree's wires on M5.
if {[flow_env FLOW_SPEF none] ne "none"} {
    read_spef [flow_env FLOW_SPEF]
} else {
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
}

# The function's constraints have no phases, so only the latency is reported.
set name [flow_env FLOW_VIEW_CORNER]
if {[llength [get_clocks -quiet clk_shift0]]} {
    set shift_edge_report $stage_dir/shift_edges_$name.txt
    source [file join [file dirname [info script]] report_shift_edges.tcl]
}
report_clock_latency -include_internal_latency -digits 1 > $stage_dir/latency_$name.txt
report_clock_skew -digits 1 >> $stage_dir/latency_$name.txt
