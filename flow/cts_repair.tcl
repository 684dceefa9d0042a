set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
read_constraints_built
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
source [file join [file dirname [info script]] report_timing.tcl]
report_stage_timing cts_tree

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_inputs $port_buffer
detailed_placement
check_placement -verbose -report_file_name $stage_dir/reports/placement.txt
global_connect

estimate_parasitics -placement
report_stage_timing cts
save_stage
