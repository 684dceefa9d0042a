# PORT LISTS
proc ports_in_bit_order {patterns} {
    set ports {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend matched [list $bit $name]
        }
        foreach entry [lsort -integer -index 0 $matched] {
            lappend ports [lindex $entry 1]
        }
    }
    return $ports
}

proc constrain_pins {edge ports start end} {
    set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $edge $start $end] \
        -group -order
}

set placed_ports 0

# SOUTH EDGE
# The cluster interconnect's pin order: cores 0 to 7 west to east, each with
# its request and then its response pins, and the walker port at the east end.
set core_span [expr {($die_width - 2 * $pin_edge_margin - $walker_span) / 8.0}]
for {set core 0} {$core < 8} {incr core} {
    set request [ports_in_bit_order [list core${core}_req_valid core${core}_req_data* core${core}_req_ready]]
    set response [ports_in_bit_order [list core${core}_rsp_valid core${core}_rsp_data* core${core}_rsp_credit]]
    set start [expr {$pin_edge_margin + $core * $core_span}]
    set middle [expr {$start + $core_span * [llength $request] / double([llength $request] + [llength $response])}]
    constrain_pins bottom $request $start $middle
    constrain_pins bottom $response $middle [expr {$start + $core_span}]
    incr placed_ports [expr {[llength $request] + [llength $response]}]
}
set walker [ports_in_bit_order $walker_pins]
constrain_pins bottom $walker [expr {$die_width - $pin_edge_margin - $walker_span}] \
    [expr {$die_width - $pin_edge_margin}]
incr placed_ports [llength $walker]

# WEST EDGE
# AHB-Lite, clocks, resets and test pins stand beside the strip, where the
# controllers are.
set west_groups {}
set west_total 0
foreach {group patterns} $west_pin_order {
    set ports [ports_in_bit_order $patterns]
    lappend west_groups $group $ports
    incr west_total [llength $ports]
}
lassign $west_pin_span west_start west_end
set start $west_start
foreach {group ports} $west_groups {
    set end [expr {$start + ($west_end - $west_start) * [llength $ports] / double($west_total)}]
    constrain_pins left $ports $start $end
    set start $end
}
incr placed_ports $west_total

set port_total [expr {[llength [all_inputs]] + [llength [all_outputs]]}]
if {$placed_ports != $port_total} {
    error "pin order holds $placed_ports ports of $port_total"
}
place_pins -hor_layers $pin_west_layer -ver_layers $pin_south_layer -min_distance 2 -min_distance_in_tracks
