# TIMING
estimate_parasitics -placement
set reports $stage_dir/reports
report_tns > $reports/tns.txt
report_wns > $reports/wns.txt
report_worst_slack -max > $reports/worst_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout input_pin net} \
    -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt
report_cell_usage > $reports/cells.txt

# CONGESTION
global_route -verbose -congestion_report_file $reports/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_tns > $reports/tns_global_route.txt
report_wns > $reports/wns_global_route.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout net} \
    -digits 3 > $reports/setup_paths_global_route.txt

# SUMMARY
# Worst setup slack by the kind of path, on the global route's estimate, and
# the failing ends grouped by where their worst path starts.
proc worst_of {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        return "none"
    }
    set path [lindex $paths 0]
    return [format "%.1f ps at %s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}
set data_inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend data_inputs $port
    }
}
# Hardened blocks have timing arcs but are no registers to the timer.
set block_clocks {}
set block_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                lappend block_clocks $pin
            } else {
                lappend block_inputs $pin
            }
        }
    }
}
set summary [open $reports/summary.txt w]
puts $summary [format "setup WNS             %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "setup TNS             %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary "register to register  [worst_of -from [all_registers -clock_pins] -to [all_registers -data_pins]]"
puts $summary "input to register     [worst_of -from $data_inputs -to [all_registers -data_pins]]"
puts $summary "register to output    [worst_of -from [all_registers -clock_pins] -to [all_outputs]]"
puts $summary "input to output       [worst_of -from $data_inputs -to [all_outputs]]"
puts $summary "register to block     [worst_of -from [all_registers -clock_pins] -to $block_inputs]"
puts $summary "block to register     [worst_of -from $block_clocks -to [all_registers -data_pins]]"

report_failing_paths -format tsv -slack_max 0 -file $reports/failing_paths.tsv
set groups [dict create]
set file [open $reports/failing_paths.tsv]
set columns [split [gets $file] \t]
while {[gets $file line] >= 0} {
    set row [dict create {*}[concat {*}[lmap key $columns value [split $line \t] {list $key $value}]]]
    regsub -all {\[[0-9]+\]} "[dict get $row start] -> [dict get $row register]" {} key
    dict lappend groups $key $row
}
close $file
set lines {}
dict for {key rows} $groups {
    set worst [lindex [lsort -real -index 1 [lmap row $rows {list $row [dict get $row slack]}]] 0 0]
    lappend lines [list [dict get $worst slack] [format "%8.1f %6d %7.1f %7.1f %7.1f %8.1f  %s" \
        [dict get $worst slack] [llength $rows] [dict get $worst logic] [dict get $worst buffer] \
        [dict get $worst wire] [dict get $worst distance] $key]]
}
puts $summary ""
puts $summary [format "%8s %6s %7s %7s %7s %8s  %s" slack ends logic buffer wire distance "start -> end"]
foreach entry [lsort -real -index 0 $lines] {
    puts $summary [lindex $entry 1]
}
close $summary
