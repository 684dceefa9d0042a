# SHIFT EDGE SEPARATION
# Sourced in a session that holds the layout, its parasitics, the shift
# constraints and the phases, with the clocks propagated.
#
# Group g shifts on clk_shift<g>, which also reaches the fabric flops for
# group 0. Each group's rising edge at its flops spans from its earliest to
# its latest latency, the slices' own insertion delay included, and every
# two groups' spans must lie shift_edge_limit apart around the period.
if {![info exists shift_edge_limit]} {
    set shift_edge_limit 1000.0
}
if {![info exists shift_edge_report]} {
    set shift_edge_report shift_edges.txt
}

# A session with several corners names the one to read in shift_edge_corner.
proc shift_edge_latency {clock} {
    set corner {}
    if {[info exists ::shift_edge_corner]} {
        set corner [list -corner $::shift_edge_corner]
    }
    with_output_to_variable text {report_clock_latency -clock $clock {*}$corner -include_internal_latency -digits 3}
    set rise [string range $text 0 [expr {[string first "fall -> fall" $text] - 1}]]
    if {![regexp -line {^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$} $rise -> early late]} {
        error "no rising latency of $clock in:\n$text"
    }
    return [list $early $late]
}

# The flow's own constraints run clk_core at its functional period, so a
# session on them gives the tester's clk_core period in shift_core_period,
# and the phases are placed from it.
set groups {}
foreach g {0 1 2 3} {
    set clock [lindex [get_clocks clk_shift$g] 0]
    set period [get_property $clock period]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    if {[info exists shift_core_period]} {
        set period [expr {4 * $shift_core_period}]
        set rise [expr {$g * $shift_core_period}]
    }
    lassign [shift_edge_latency clk_shift$g] early late
    lappend groups [list $g [expr {$rise + $early}] [expr {$rise + $late}] $early $late]
}

# Distance between two edge spans on a circle of one period, 0 where they
# overlap.
proc span_distance {a_first a_last b_first b_last period} {
    set best $period
    foreach shift [list [expr {-$period}] 0 $period] {
        set first [expr {$b_first + $shift}]
        set last [expr {$b_last + $shift}]
        if {$first > $a_last} {
            set gap [expr {$first - $a_last}]
        } elseif {$a_first > $last} {
            set gap [expr {$a_first - $last}]
        } else {
            set gap 0.0
        }
        set best [expr {min($best, $gap)}]
    }
    return $best
}

set file [open $shift_edge_report w]
puts $file [format "%-6s %10s %10s %10s %10s" group early late first last]
foreach entry $groups {
    lassign $entry g first last early late
    puts $file [format "%-6s %10.1f %10.1f %10.1f %10.1f" $g $early $late $first $last]
}
set worst $period
set failed 0
foreach a $groups {
    foreach b $groups {
        if {[lindex $a 0] >= [lindex $b 0]} {
            continue
        }
        set gap [span_distance [lindex $a 1] [lindex $a 2] [lindex $b 1] [lindex $b 2] $period]
        set worst [expr {min($worst, $gap)}]
        set verdict [expr {$gap >= $shift_edge_limit ? "met" : "MISSED"}]
        if {$gap < $shift_edge_limit} {
            set failed 1
        }
        puts $file [format "groups %s and %s %10.1f ps apart, %s" [lindex $a 0] [lindex $b 0] $gap $verdict]
    }
}
puts $file [format "worst separation %.1f ps against %.1f ps" $worst $shift_edge_limit]
close $file
puts [read [set file [open $shift_edge_report]]][close $file]
