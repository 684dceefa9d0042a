source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_kit_corners
read_db [flow_env FLOW_INPUT_DB]
read_constraints
set_routing_layers -signal $routing_signal -clock $routing_clock

source [file join [file dirname [info script]] trunk_top.tcl]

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

# REPAIR ON THE BUILT TREE
source [file join [file dirname [info script]] cts_repair.tcl]
report_to latency.txt {report_clock_latency -include_internal_latency -digits 1}
