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

# PORT SKEW
# Registers on a path from an input or to an output, clocked by the given
# clock. Clock ports, inputs held by case analysis, the listed inputs and
# hardened blocks are left out.
proc port_registers {clock case_values skipped_ports} {
    set clock_ports {}
    foreach source_clock [all_clocks] {
        foreach source [get_property $source_clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni $clock_ports && $name ni $skipped_ports && ![dict exists $case_values $name]} {
            lappend inputs $port
        }
    }
    set block [ord::get_db_block]
    set clocked [dict create]
    foreach cell [all_registers -clock $clock -cells] {
        if {![[$block findInst [get_full_name $cell]] isBlock]} {
            dict set clocked [get_full_name $cell] 1
        }
    }
    set found [dict create]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        set name [get_full_name $cell]
        if {[dict exists $clocked $name]} {
            dict set found $name 1
        }
    }
    return [dict keys $found]
}

# The spread of clock arrival at the port registers against their mean, late
# at the slow corner and early at the fast one, with the limit of each clock
# (a share of its period, or the floor where that is more). Written to
# reports/port_skew.txt; returns the number of clocks and corners over.
# The mode's case analysis stands meanwhile, so that each register's
# arrival is that of its functional clock.
proc report_port_skew {clocks case_values skipped_ports share floor} {
    foreach {port value} $case_values {
        set_case_analysis $value [get_ports $port]
    }
    set report [open $::stage_dir/reports/port_skew.txt w]
    set over 0
    foreach clock $clocks {
        set limit [expr {max($share * [get_property [get_clocks $clock] period], $floor)}]
        set pins {}
        foreach name [port_registers $clock $case_values $skipped_ports] {
            lappend pins [lindex [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"] 0]
        }
        foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
            set arrivals {}
            foreach pin $pins {
                lappend arrivals [list [get_full_name $pin] [get_property $pin $property]]
            }
            set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
            set worst 0.0
            set worst_pin ""
            set pins_over 0
            foreach item $arrivals {
                set offset [expr {[lindex $item 1] - $mean}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                    set worst_pin [lindex $item 0]
                }
                if {abs($offset) > $limit} {
                    incr pins_over
                }
            }
            set verdict [expr {$pins_over ? "OVER" : "within"}]
            set line [format "port skew %s %s: %.1f ps (limit %.1f) at %s, mean %.1f ps, %d of %d port registers over, %s" \
                $clock $corner [expr {abs($worst)}] $limit $worst_pin $mean $pins_over [llength $arrivals] $verdict]
            puts $report $line
            puts $line
            set ranked [lsort -real -decreasing -index 0 [lmap item $arrivals {
                list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0] [lindex $item 1]}]]
            foreach item [lrange $ranked 0 9] {
                puts $report [format "    %-60s %8.1f ps %+7.1f" [lindex $item 1] [lindex $item 2] [expr {[lindex $item 2] - $mean}]]
            }
            if {$pins_over} {
                incr over
            }
        }
    }
    close $report
    foreach {port value} $case_values {
        unset_case_analysis [get_ports $port]
    }
    return $over
}
