# SHIFT EDGE SEPARATION
# Sourced in a session that holds the layout, its parasitics and the shift
# or capture constraints with the clocks propagated, by the flow's balance
# step and by the project's own check alike.
#
# Group g is clocked by clk_shift<g>, which also reaches the fabric flops
# with group 0. Each group's rising edge at its flops spans from its
# earliest to its latest latency, the slices' own insertion delay included.
# The clock network is the same in shift and capture, so one measurement
# gives every edge of the test sequence: the shift edges, the capture edges,
# and the edges on each side of the changes of scan_en. Every two groups'
# edges must lie shift_edge_limit apart.
if {![info exists shift_edge_limit]} {
    set shift_edge_limit 1000.0
}
if {![info exists shift_edge_report]} {
    set shift_edge_report shift_edges.txt
}

# A session with several corners names the one to read in shift_edge_corner.
# An ideal clock reaches every register at its edge.
#
# Timers differ in what this report calls the network latency of a
# generated clock: some count it from the clock's own pin, with a block's
# insertion inside, and their total is the latency from the master clock;
# others count it from the master clock and give the insertion on a line of
# its own, and their total then holds the source latency twice. The arrival
# at the nearest sink tells which, and the sum is taken accordingly.
proc shift_edge_latency {clock} {
    set clock [lindex [get_clocks $clock] 0]
    if {![$clock is_propagated]} {
        return {0.0 0.0}
    }
    set corner {}
    if {[info exists ::shift_edge_corner]} {
        set corner [list -corner $::shift_edge_corner]
    }
    set name [get_name $clock]
    with_output_to_variable text [list report_clock_latency -clock $name {*}$corner -include_internal_latency -digits 3]
    set rise [string range $text 0 [expr {[string first "fall -> fall" $text] - 1}]]
    set number {([-\d.]+)}
    if {![regexp -line "^\\s*$number\\s+$number\\s+latency\\s*\$" $rise -> early late]} {
        error "no rising latency of $name in:\n$text"
    }
    set network [regexp -all -inline -line "^\\s*$number\\s+network latency (\\S+)\\s*\$" $rise]
    set internal_early 0.0
    set internal_late 0.0
    regexp -line "^\\s*$number\\s+$number\\s+internal clock latency\\s*\$" $rise -> internal_early internal_late
    if {[llength $network] != 6} {
        error "no network latency of $name in:\n$text"
    }
    lassign $network - nearest_latency nearest - farthest_latency
    set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $nearest]]
    if {[llength $pin] != 1} {
        error "the nearest sink of $name, $nearest, is not found"
    }
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set arrival [expr {[get_property $pin arrival_min_rise] - $edge}]
    if {abs($arrival - $nearest_latency) < 1.0} {
        return [list [expr {$nearest_latency + $internal_early}] [expr {$farthest_latency + $internal_late}]]
    }
    return [list $early $late]
}

# CLOCK CORE PERIOD
# The flow's own constraints run clk_core at its functional period, so a
# session on them gives the tester's period in shift_core_period and the
# groups are placed from it. Otherwise each group's rising edge is read from
# the constraints, and its offset from where the scheme puts it is kept in
# every mode, so that a phase built early shows in each of them.
if {[info exists shift_core_period]} {
    set core_period $shift_core_period
} else {
    set core_period [sta::time_sta_ui [[lindex [get_clocks clk_core] 0] period]]
}
set groups {}
set offsets {}
foreach g {0 1 2 3} {
    set clock [lindex [get_clocks clk_shift$g] 0]
    set rise [expr {$g * $core_period}]
    set offset 0.0
    if {![info exists shift_core_period]} {
        set phase_period [sta::time_sta_ui [$clock period]]
        set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
        if {abs($phase_period - 4 * $core_period) < 1.0} {
            set offset [expr {$edge - $g * $core_period}]
        } elseif {abs($phase_period - 8 * $core_period) < 1.0} {
            set offset [expr {$edge - 2 * $g * $core_period}]
        } else {
            error "clk_shift$g has a period of $phase_period, neither shift's nor capture's at a clk_core period of $core_period"
        }
    }
    lassign [shift_edge_latency clk_shift$g] early late
    lappend offsets $offset
    lappend groups [list $g [expr {$rise + $offset + $early}] [expr {$rise + $offset + $late}] $early $late]
}
set period [expr {4 * $core_period}]

# Distance between two edge spans, 0 where they overlap, taken round a
# period where one is given.
proc span_distance {a_first a_last b_first b_last period} {
    set best {}
    set turns [expr {$period > 0 ? [list [expr {-$period}] 0 $period] : 0}]
    foreach turn $turns {
        set first [expr {$b_first + $turn}]
        set last [expr {$b_last + $turn}]
        if {$first > $a_last} {
            set gap [expr {$first - $a_last}]
        } elseif {$a_first > $last} {
            set gap [expr {$a_first - $last}]
        } else {
            set gap 0.0
        }
        set best [expr {$best eq "" ? $gap : min($best, $gap)}]
    }
    return $best
}

# EDGES OF THE TEST SEQUENCE
# In units of the clk_core period, from group 0's edge or from the change of
# scan_en. Capture runs the groups 2 periods apart, and group 0 follows
# group 3 by 2 periods across either change of scan_en.
set schemes {
    shift            {circle 4 from {0 1 2 3}    to {0 1 2 3}}
    capture          {circle 8 from {0 2 4 6}    to {0 2 4 6}}
    shift-to-capture {line   0 from {-3 -2 -1 0} to {2 4 6 8}}
    capture-to-shift {line   0 from {0 2 4 6}    to {8 9 10 11}}
}

proc edge_span {g position} {
    set entry [lindex $::groups $g]
    set edge [expr {$position * $::core_period + [lindex $::offsets $g]}]
    list [expr {$edge + [lindex $entry 3]}] [expr {$edge + [lindex $entry 4]}]
}

set file [open $shift_edge_report w]
puts $file [format "clk_core period %.1f ps" $core_period]
puts $file [format "%-6s %10s %10s %10s %10s" group early late first last]
foreach entry $groups {
    lassign $entry g first last early late
    puts $file [format "%-6s %10.1f %10.1f %10.1f %10.1f" $g $early $late $first $last]
}
set worst {}
foreach {scheme layout} $schemes {
    lassign $layout shape turn - from - to
    set scheme_period [expr {$turn * $core_period}]
    foreach a {0 1 2 3} {
        foreach b {0 1 2 3} {
            if {$a == $b || ($shape eq "circle" && $a > $b)} {
                continue
            }
            set nominal [expr {([lindex $to $b] - [lindex $from $a]) * $core_period}]
            if {$shape eq "circle"} {
                set nominal [expr {min(abs($nominal), $scheme_period - abs($nominal))}]
            }
            set gap [span_distance {*}[edge_span $a [lindex $from $a]] {*}[edge_span $b [lindex $to $b]] \
                         $scheme_period]
            set worst [expr {$worst eq "" ? $gap : min($worst, $gap)}]
            set verdict [expr {$gap >= $shift_edge_limit ? "met" : "MISSED"}]
            puts $file [format "%-16s group %s to group %s %8.1f ps nominal %8.1f ps apart, %s" \
                            $scheme $a $b $nominal $gap $verdict]
        }
    }
}
puts $file [format "worst separation %.1f ps against %.1f ps" $worst $shift_edge_limit]
close $file
puts [read [set file [open $shift_edge_report]]][close $file]
