source [file join [file dirname [info script]] common.tcl]

# One corner a session, since a session with several would give every view
# the slow corner's clock to output.
read_kit
read_db [flow_env FLOW_INPUT_DB]
set corner [flow_env FLOW_VIEW_CORNER]

# The views' constraints leave out the port drivers, which the timing model
# would otherwise count into every arc.
set clock_tree_built 1
read_sdc [flow_env FLOW_VIEWS_SDC]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef [flow_env FLOW_SPEF]

set view_dir [flow_env FLOW_VIEW_DIR]
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
