source [file join [file dirname [info script]] common.tcl]

read_kit
read_db [flow_env FLOW_INPUT_DB]
read_constraints
set_routing_layers -signal $routing_signal -clock $routing_clock
set_max_fanout $max_fanout [current_design]
if {[info commands repair_to_limits_only] ne ""} {
    repair_to_limits_only
}

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# PORT BUFFERS AND SECOND PLACEMENT
buffer_ports -buffer_cell $port_buffer
global_placement -timing_driven -incremental -density $place_density

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
buffer_bare_inputs $port_buffer
detailed_placement
improve_placement
check_placement -verbose -report_file_name $stage_dir/reports/placement.txt
global_connect

source [file join [file dirname [info script]] report_place.tcl]
save_stage
