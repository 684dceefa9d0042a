source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report_timing.tcl]

# ECO ON THE ROUTED DATABASE
# Between routing and fill: the violations that stand on the extracted
# wires (setup, hold, router markers and slews within the margin below)
# are repaired in place, and only new and resized cells move. With none,
# the routed database passes through unchanged.

read_kit_corners
read_db [flow_env FLOW_INPUT_DB]
read_constraints_built
set_routing_layers -signal $routing_signal -clock $routing_clock
set block [ord::get_db_block]
set reports $stage_dir/reports

proc extract_and_read {name} {
    set spef $::stage_dir/$name.spef
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# STANDING VIOLATIONS
extract_and_read before
read_constraints_built
extract_and_read before
report_stage_timing eco_before
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
drt::check_drc -output_file $reports/drc_before.rpt
set markers [llength [lsearch -all -regexp [split [read [set file [open $reports/drc_before.rpt]]][close $file] \n] {^\s*violation type:}]]

# This extraction gives the cuts no resistance, so on a long net with a
# weak driver it reads the slew up to about a fifth below sign-off's
# extraction (0.301 against 0.358 ns on a 140 um net of the top). Slews are
# therefore held to the limit less the margin of the settings: the headroom
# is the worst pin's slew slack as a share of its limit, over both corners.
set slew_headroom [expr {100.0 * [sta::max_slew_check_slack_limit]}]
set slews_short [expr {$slew_headroom < $eco_slew_margin}]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps, %d DRC markers, slew headroom %.1f%% (at least %d%%)" \
    $setup_slack $hold_slack $markers $slew_headroom $eco_slew_margin]

if {$setup_slack < 0 || $hold_slack < 0 || $markers > 0 || $slews_short} {
    # The cells that stand are locked, so that only new and resized cells
    # move when the rows are legalized.
    set standing [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set standing [$inst getName] [[$inst getMaster] getName]
        }
    }
    global_route -start_incremental
    if {$slews_short} {
        repair_design -slew_margin $eco_slew_margin
    }
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold_slack < 0} {
        repair_timing -hold -hold_margin 0
    }
    dict for {name master} $standing {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name master} $standing {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    global_connect
}

# RESULT
drt::check_drc -output_file $reports/drc.rpt
check_placement -verbose -report_file_name $reports/placement.txt
save_stage
extract_and_read $design
report_stage_timing eco

# PORT SKEW
# Sign-off holds the port registers' clock arrivals near their mean, and
# only the tree stage balances them, so a layout that loses it stops here.
if {[info exists port_skew_clocks]} {
    set skew_over [report_port_skew $port_skew_clocks $port_skew_case $port_skew_skipped \
                       $port_skew_share $port_skew_floor]
    if {$skew_over > 0} {
        error "port skew over the limit at $skew_over clock and corner pairs, see $reports/port_skew.txt"
    }
} else {
    puts "port skew: no clocks set for $design, not checked"
}
