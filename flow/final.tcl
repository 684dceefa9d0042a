source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report_timing.tcl]

read_kit_corners
read_db [flow_env FLOW_INPUT_DB]
read_constraints_built

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $stage_dir/reports/placement.txt

# The database and DEF are written before extraction, which would drop the
# router's patches.
save_stage

# EXTRACTED TIMING
set spef $stage_dir/$design.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
read_constraints_built
read_spef $spef
report_stage_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/reports/electrical.txt
