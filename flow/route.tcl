source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report_timing.tcl]

read_kit_corners
read_db [flow_env FLOW_INPUT_DB]
read_constraints_built
set_routing_layers -signal $routing_signal -clock $routing_clock
set reports $stage_dir/reports

# GLOBAL ROUTE
# An overflow stops the stage here, before detailed routing.
set_global_routing_layer_adjustment [lindex [split $routing_signal -] 0]-[lindex [split $routing_signal -] 1] \
    $layer_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route

# REPAIR ON THE GLOBAL ROUTE
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage_timing global_route_repaired

# ANTENNAS
set antennas [check_antennas -report_file $reports/antennas_global_route.txt]
if {$antennas > 0} {
    repair_antennas
}

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# LAST VIOLATIONS
# The router's own post-route repair runs where the tools provide one.
if {[info commands repair_routed_design] ne ""} {
    repair_routed_design $setup_margin $hold_margin
}

# CHECKS
set drc_file $reports/drc.rpt
drt::check_drc -output_file $drc_file
set markers 0
set file [open $drc_file]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
        incr markers
    }
}
close $file
set antennas [check_antennas -report_file $reports/antennas.txt]
set wiring_faults [expr {[info commands check_routed_wiring] ne "" ? [check_routed_wiring] : "not checked"}]
set checks [open $reports/route_checks.txt w]
puts $checks "DRC markers     $markers"
puts $checks "antennas        $antennas"
puts $checks "wiring faults   $wiring_faults"
close $checks
save_stage

# ROUTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage_timing route
