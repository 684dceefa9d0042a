proc env_list {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

set level  $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set report $::env(CHECK_REPORT)

# DESIGN
foreach lib [env_list CHECK_LIBS] {
    read_liberty $lib
}
foreach netlist [env_list CHECK_NETLISTS] {
    read_verilog $netlist
}
link_design $::env(CHECK_DESIGN)

# PARASITICS
# Without a routed database the wires count as ideal, and the report says so.
set parasitics "none"
if {[env_list CHECK_SPEF] ne ""} {
    read_spef [env_list CHECK_SPEF]
    set parasitics "[env_list CHECK_SPEF]"
}

read_sdc $::env(CHECK_SDC)
if {[env_list CHECK_CLOCKS] ne "ideal"} {
    set_propagated_clock [all_clocks]
}

set out [open $report w]
puts $out "corner $corner"
puts $out "mode [env_list CHECK_MODE]"
puts $out "parasitics $parasitics"
puts $out "clocks [env_list CHECK_CLOCKS]"

# FABRIC SINKS
# Registers behind the fabric clock mux shift on phase 0 with group 0, and
# are reported apart from it.
set fabric {}
set fabric_mux [get_pins -quiet u_test_ctrl.u_fabric_clock_mux/u_mux/Y]
if {[llength $fabric_mux] > 0} {
    set front [list $fabric_mux]
    set seen [dict create]
    while {[llength $front] > 0} {
        set next {}
        foreach pin $front {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                set name [get_full_name $load]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                if {[get_property $load is_register_clock]} {
                    dict set fabric $name 1
                    continue
                }
                foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                    lappend next $output
                }
            }
        }
        set front $next
    }
}

# Generated clocks get their period and edges only from an update.
sta::update_generated_clks

# REGISTER CLOCK PINS
# With ideal clocks every register sees its clock's edge as defined.
set ideal [expr {[env_list CHECK_CLOCKS] eq "ideal"}]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_slice*/clk $name]} {
            continue
        }
        set kind [expr {[dict exists $fabric $name] ? "fabric" : "sink"}]
        if {$ideal} {
            set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
            set early $edge
            set late $edge
        } else {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
        }
        puts $out "$kind $clock_name $name $early $late [get_property $pin slew_max_rise]"
    }
}

# SLICE CLOCK PINS
# At the top the slices are read as their timing views. Their own insertion
# delay, from the slice's run, is added to these arrivals by the judging
# script, since flat timing through the slices' parasitics did not annotate.
foreach pin [get_pins -quiet u_slice*/clk] {
    foreach clock [get_property $pin clocks] {
        if {$ideal} {
            set early [sta::time_sta_ui [lindex [$clock waveform] 0]]
            set late $early
        } else {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
        }
        puts $out "block [get_name $clock] [get_full_name $pin] $early $late [get_property $pin slew_max_rise]"
    }
}

# CLOCKS
foreach clock [all_clocks] {
    set edges [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
    puts $out "clock [get_name $clock] period [sta::time_sta_ui [$clock period]] edges [join $edges ,]"
}

# CLOCK NETWORK SLEW
foreach pin [get_pins -hierarchical *] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        continue
    }
    set names [lsort [lmap clock $clocks {get_name $clock}]]
    puts $out "network [join $names ,] [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
}
puts $out "end"
close $out

# EDGE SEPARATION
# The top's four groups are measured by the flow's own script, the one that
# its balance step reads, with the rule's limit.
if {[llength [get_clocks -quiet {clk_shift0 clk_shift1 clk_shift2 clk_shift3}]] == 4} {
    set shift_edge_limit $::env(CHECK_EDGE_LIMIT)
    set shift_edge_report $::env(CHECK_EDGE_REPORT)
    source [file join [file dirname [info script]] .. flow report_shift_edges.tcl]
}
