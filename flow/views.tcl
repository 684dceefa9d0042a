source [file join [file dirname [info script]] common.tcl]

read_kit
read_db [flow_env FLOW_INPUT_DB]
set corner [flow_env FLOW_VIEW_CORNER]

# The views' constraints leave out the port drivers, which the timing model
# would otherwise count into every arc.
read_sdc [flow_env FLOW_VIEWS_SDC]
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}
