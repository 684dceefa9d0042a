# STAGE FIGURES
# Setup and hold of every corner, the clock pins' slew and skew, and the
# size of the design, in reports/NAME_*.txt.
proc report_stage_timing {name} {
    set reports $::stage_dir/reports
    set summary [open $reports/${name}_summary.txt w]
    foreach corner {slow fast} {
        foreach {kind side} {setup max hold min} {
            set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack]
            set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 0.0}]
            set total [expr {[sta::total_negative_slack_scene_cmd [sta::find_corner $corner] $side] * 1e12}]
            puts $summary [format "%-5s %-5s WNS %9.1f ps  TNS %11.1f ps" $corner $kind $worst $total]
        }
        report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
            -digits 1 > $reports/${name}_setup_$corner.txt
        report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew capacitance fanout} \
            -digits 1 > $reports/${name}_hold_$corner.txt
    }

    # The clock pins of registers, gates and macros.
    set worst_slew 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $summary [format "clock pin slew %.1f ps at %s (slow corner)" $worst_slew $worst_pin]
    with_output_to_variable skew {report_clock_skew -digits 1}
    puts $summary [string trim $skew]

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            if {[$master getType] eq "CORE_WELLTAP"} {
                set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
            }
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    puts $summary [format "cells %d, utilization %.1f%% (cells, taps and macros over the core)" \
        $cells [expr {100.0 * $area / $core_area}]]
    close $summary
    puts [read [set file [open $reports/${name}_summary.txt]]][close $file]
}
