source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report_timing.tcl]

read_kit_corners
read_db [flow_env FLOW_INPUT_DB]
read_constraints
set_routing_layers -signal $routing_signal -clock $routing_clock

source [file join [file dirname [info script]] trunk_top.tcl]

# CLOCK GATES AT THEIR REGISTERS
# Placement can leave a clock gate far from the registers it clocks (up to
# 250 um). The group tree then pads the gate's path with wire and the gate's
# own tree runs back to its registers, and such long clock wires come out
# faster when routed than the tree builder reckons, so those registers are
# clocked early. Each gate therefore stands at the centre of its registers
# before the trees are built.
set gate_moves {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lassign [$load getAvgXY] found x y
                if {$found} {
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count == 0} {
            continue
        }
        lassign [$inst getLocation] gate_x gate_y
        set x [expr {round($sum_x / $count)}]
        set y [expr {round($sum_y / $count)}]
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        if {$distance > $gate_move_limit} {
            $inst setLocation $x $y
            lappend gate_moves [list [plain_name $inst] [format %.1f $distance]]
        }
    }
}
if {[llength $gate_moves] > 0} {
    detailed_placement
}
puts "clock gates moved to their registers: [llength $gate_moves]"
foreach move [lsort -real -decreasing -index 1 $gate_moves] {
    puts "  [lindex $move 0] [lindex $move 1] um"
}

# GATED TREES
# Only the listed nets get a tree. Built in one call with the group nets,
# every tree is given the same latency from its own root, so a gate's tree
# comes on top of the group tree's. The gates' trees are built first, and
# the group trees then count them as the gates' insertion delay.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend gated_nets [[$iterm getNet] getName]
            }
        }
    }
}
puts "gated trees: [llength $gated_nets]"
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -clk_nets $gated_nets -buf_list $cts_buffers \
    -max_slew $cts_max_slew -max_skew $cts_max_skew

# GROUP TREES
# One tree below each group mux and the fabric mux, to the top's registers,
# the clock gates and the clock pins of the group's two slices. The builder
# takes the slices' own insertion delay from their timing views.
set group_nets {}
foreach mux [concat $group_muxes [list $fabric_mux]] {
    lappend group_nets [get_full_name [get_nets -of_objects [mux_pin $mux Y]]]
}
clock_tree_synthesis -clk_nets $group_nets -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -max_slew $cts_max_slew -max_skew $cts_max_skew

# GROUP BALANCE
# Each group tree is balanced on its own, so their latencies below the muxes
# differ by tens of picoseconds, and the fabric tree is about 300 ps shorter
# than group 0's. Buffers right after the muxes bring every tree up to the
# latest group's, at the slow corner, so that the groups meet in function and
# the fabric flops shift with group 0. The phases are taken off meanwhile,
# so that each register's arrival is that of its functional clock.
set tree_registers {}
set fabric_registers [lmap pin [all_registers -clock clk_fabric -clock_pins] {get_full_name $pin}]
foreach column {0 1 2 3} {
    set registers {}
    foreach pin [all_registers -clock clk_shift$column -clock_pins] {
        if {[get_full_name $pin] ni $fabric_registers} {
            lappend registers [get_full_name $pin]
        }
    }
    lappend tree_registers $registers
}
lappend tree_registers $fabric_registers
set tree_muxes [concat $group_muxes [list $fabric_mux]]
delete_generated_clock [get_clocks {clk_shift0 clk_shift1 clk_shift2 clk_shift3}]
proc tree_latency {mux registers} {
    set latest 0.0
    foreach name $registers {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival ne "" && $arrival > $latest} {
            set latest $arrival
        }
    }
    return [expr {$latest - [get_property [mux_pin $mux Y] arrival_max_rise]}]
}
proc tree_latencies {} {
    estimate_parasitics -placement
    return [lmap mux $::tree_muxes registers $::tree_registers {tree_latency $mux $registers}]
}
set latencies [tree_latencies]
set target [tcl::mathfunc::max {*}[lrange $latencies 0 3]]
puts "tree latencies before balance: [lmap value $latencies {format %.1f $value}] ps"
for {set round 0} {$round < 4} {incr round} {
    set added 0
    foreach mux $tree_muxes latency $latencies {
        set count [expr {int(round(($target - $latency) / $balance_step))}]
        set location [lrange [[[ord::get_db_block] findInst [get_full_name $mux]] getLocation] 0 1]
        set location [lmap value $location {expr {$value / double($dbu)}}]
        for {set i 0} {$i < $count} {incr i} {
            set buffer [insert_buffer -buffer_cell $trunk_buffer -net [get_nets -of_objects [mux_pin $mux Y]] \
                            -location $location -buffer_name clock_balance -net_name clock_balance]
            set_dont_touch $buffer
            incr added
        }
    }
    if {$added == 0} {
        break
    }
    set latencies [tree_latencies]
    puts "tree latencies after $added balance buffers: [lmap value $latencies {format %.1f $value}] ps"
}

# PORT REGISTER BALANCE
# Sign-off holds every register on a port path within 5% of the period of
# the port registers' mean clock arrival. The groups above are balanced on
# the placement's wire estimate, and routing then brings the east groups'
# port registers 30 to 50 ps ahead of the west ones at the slow corner (the
# east trunk and the wire-heavy trees come out faster). The global routes
# show that drift, so each group's port registers are brought up to one
# target, the latest group's mean arrival on the global routes, by more
# buffers after its mux.
foreach {port value} $port_skew_case {
    set_case_analysis $value [get_ports $port]
}
set port_set [dict create]
foreach name [port_registers clk_core $port_skew_case $port_skew_skipped] {
    dict set port_set $name 1
}
foreach {port value} $port_skew_case {
    unset_case_analysis [get_ports $port]
}
set port_pins {}
foreach registers [lrange $tree_registers 0 3] {
    set pins {}
    foreach name $registers {
        if {[dict exists $port_set [get_full_name [get_cells -of_objects [get_pins $name]]]]} {
            lappend pins [get_pins $name]
        }
    }
    lappend port_pins $pins
}
proc port_means {} {
    global_route
    estimate_parasitics -global_routing
    set means {}
    foreach pins $::port_pins {
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return $means
}
set_global_routing_layer_adjustment [lindex [split $routing_signal -] 0]-[lindex [split $routing_signal -] 1] \
    $layer_adjustment
set means [port_means]
puts "port register means of groups 0 to 3 on global routes: [lmap value $means {format %.1f $value}] ps"
for {set round 0} {$round < 3} {incr round} {
    set target [tcl::mathfunc::max {*}$means]
    set added 0
    foreach mux [lrange $tree_muxes 0 3] mean $means {
        set count [expr {int(round(($target - $mean) / $balance_step))}]
        set location [lrange [[[ord::get_db_block] findInst [get_full_name $mux]] getLocation] 0 1]
        set location [lmap value $location {expr {$value / double($dbu)}}]
        for {set i 0} {$i < $count} {incr i} {
            set buffer [insert_buffer -buffer_cell $trunk_buffer -net [get_nets -of_objects [mux_pin $mux Y]] \
                            -location $location -buffer_name port_balance -net_name port_balance]
            set_dont_touch $buffer
            incr added
        }
    }
    if {$added == 0} {
        break
    }
    detailed_placement
    set means [port_means]
    puts "port register means after $added balance buffers: [lmap value $means {format %.1f $value}] ps"
}
estimate_parasitics -placement

# REPAIR ON THE BUILT TREE
source [file join [file dirname [info script]] cts_repair.tcl]
report_to latency.txt {report_clock_latency -include_internal_latency -digits 1}
