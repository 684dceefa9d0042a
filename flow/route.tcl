source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report_timing.tcl]

read_kit_corners
read_db [flow_env FLOW_INPUT_DB]
read_constraints_built
set_routing_layers -signal $routing_signal -clock $routing_clock
set reports $stage_dir/reports
if {[info commands repair_to_limits_only] ne ""} {
    repair_to_limits_only
}

# GLOBAL ROUTE
# An overflow stops the stage here, before detailed routing.
set_global_routing_layer_adjustment [lindex [split $routing_signal -] 0]-[lindex [split $routing_signal -] 1] \
    $layer_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints_built
estimate_parasitics -global_routing
report_stage_timing global_route

# REPAIR ON THE GLOBAL ROUTE
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_inputs $port_buffer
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

# PORT BUDGETS ON THE ROUTED WIRES
proc read_routed_parasitics {} {
    set spef $::stage_dir/$::design.spef
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
read_routed_parasitics
read_constraints_built
read_routed_parasitics

# LAST VIOLATIONS
# The router's own post-route repair runs where the tools provide one.
if {[info commands repair_routed_design] ne ""} {
    repair_routed_design $setup_margin $hold_margin
}

# SHIFT EDGE BALANCE
# The tree step balances the groups on estimated wires, and routing moves
# the east columns' phase paths and trees ahead of the west ones by up to
# about 130 ps at SS. So the groups' shift edges are measured again on the
# extracted wires, at each corner, from the clk_core pin through the Johnson
# counter, the phase trunk, the mux and the group tree to the flops and the
# slices' own flops. Buffers ahead of the phase inputs of the early groups'
# muxes then close the gaps, which only shift mode sees.
if {[info exists shift_balance_rounds] && $shift_balance_rounds > 0} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set shift_edge_limit $shift_balance_target
    set corners {slow fast}

    # Each group's edge span at each corner, {corner {{first last} ...}}.
    proc measure_shift_edges {name} {
        set spans {}
        foreach corner $::corners {
            set ::shift_edge_corner $corner
            set ::shift_edge_report $::reports/shift_edges_${name}_$corner.txt
            uplevel #0 [list source [file join $::flow_dir report_shift_edges.tcl]]
            dict set spans $corner [lmap entry $::groups {lrange $entry 1 2}]
        }
        return $spans
    }

    # The worst separation of all pairs at all corners once group g is
    # delayed by the counts times each corner's step.
    proc worst_separation {spans counts steps} {
        set worst $::period
        foreach corner $::corners {
            set shifted {}
            foreach span [dict get $spans $corner] count $counts {
                set delay [expr {$count * [dict get $steps $corner]}]
                lappend shifted [list [expr {[lindex $span 0] + $delay}] [expr {[lindex $span 1] + $delay}]]
            }
            for {set a 0} {$a < 4} {incr a} {
                for {set b [expr {$a + 1}]} {$b < 4} {incr b} {
                    lassign [lindex $shifted $a] a_first a_last
                    lassign [lindex $shifted $b] b_first b_last
                    set worst [expr {min($worst, [span_distance $a_first $a_last $b_first $b_last $::period])}]
                }
            }
        }
        return $worst
    }

    # Phase inputs of each group's mux, with the fabric mux on phase 0, and
    # the place of the group's mux.
    set phase_pins {}
    set mux_places {}
    foreach column {0 1 2 3} {
        set patterns [list [format $group_mux_pattern $column]]
        if {$column == 0} {
            lappend patterns $fabric_mux_pattern
        }
        set pins {}
        foreach pattern $patterns {
            foreach inst [$block getInsts] {
                if {[string match $pattern [plain_name $inst]] && [string match AO22* [[$inst getMaster] getName]]} {
                    lappend pins [get_pins [$inst getName]/B1]
                    if {[llength $pins] == 1} {
                        lappend mux_places [lmap value [lrange [$inst getLocation] 0 1] {expr {$value / double($dbu)}}]
                    }
                }
            }
        }
        lappend phase_pins $pins
    }

    set flow_dir [file dirname [info script]]
    read_routed_parasitics
    set spans [measure_shift_edges routed]
    # The fast corner's step starts at 0.6 of the slow one's.
    set steps [dict create slow $balance_step fast [expr {$balance_step * 0.6}]]
    set added {0 0 0 0}
    for {set round 0} {$round < $shift_balance_rounds} {incr round} {
        set best_counts {0 0 0 0}
        set best [worst_separation $spans $best_counts $steps]
        if {$best >= $shift_edge_limit} {
            break
        }
        # Up to five buffers a group in a round, and at least one group
        # without, since a delay common to all groups moves no edge apart.
        for {set code 0} {$code < 6 ** 4} {incr code} {
            set counts [list [expr {$code % 6}] [expr {$code / 6 % 6}] [expr {$code / 36 % 6}] [expr {$code / 216}]]
            if {[tcl::mathfunc::min {*}$counts] > 0} {
                continue
            }
            set separation [worst_separation $spans $counts $steps]
            if {$separation > $best + 1.0} {
                set best $separation
                set best_counts $counts
            }
        }
        if {[tcl::mathfunc::max {*}$best_counts] == 0} {
            break
        }
        puts "shift edge balance round $round: $best_counts buffers ahead of the phase inputs, [format %.1f $best] ps foreseen"

        # Only the new buffers move when the rows are legalized.
        set standing {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend standing $inst
            }
        }
        global_route -start_incremental
        foreach pins $phase_pins place $mux_places count $best_counts {
            for {set i 0} {$i < $count} {incr i} {
                set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $pins -location $place \
                    -buffer_name shift_balance -net_name shift_balance]
                set_dont_touch $buffer
                set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
                [$block findNet [get_full_name $net]] setSigType CLOCK
            }
        }
        detailed_placement
        foreach inst $standing {
            $inst setPlacementStatus PLACED
        }
        global_route -end_incremental
        detailed_route -output_drc $reports/route_drc.rpt -verbose 1

        # Each corner's step is taken from what this round moved.
        read_routed_parasitics
        set moved [measure_shift_edges balanced$round]
        foreach corner $corners {
            set total 0.0
            set buffers 0
            foreach before [dict get $spans $corner] after [dict get $moved $corner] count $best_counts {
                if {$count > 0} {
                    set total [expr {$total + ([lindex $after 1] - [lindex $before 1]) / $count}]
                    incr buffers
                }
            }
            dict set steps $corner [expr {$total / $buffers}]
        }
        set spans $moved
        set added [lmap a $added b $best_counts {expr {$a + $b}}]
    }
    puts "shift edge balance: $added buffers ahead of the phase inputs of groups 0 to 3"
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
