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

set pin_groups {}
set pin_total 0
foreach {group patterns} $pin_order {
    set ports [ports_in_bit_order $patterns]
    if {[llength $ports] == 0} {
        error "pin group $group matches no port"
    }
    lappend pin_groups $group $ports
    incr pin_total [llength $ports]
}
if {$pin_total != [llength [all_inputs]] + [llength [all_outputs]]} {
    error "pin groups hold $pin_total ports of [expr {[llength [all_inputs]] + [llength [all_outputs]]}]"
}

# SOUTH EDGE
# Every slice pin sits on the south edge, one stretch per interface in the
# order of the data flow, west to east, each as long as its share of pins.
set pin_span [expr {$die_width - 2 * $pin_edge_margin}]
set start $pin_edge_margin
foreach {group ports} $pin_groups {
    set length [expr {$pin_span * [llength $ports] / double($pin_total)}]
    set end [expr {$start + $length}]
    set_io_pin_constraint -pin_names $ports -region [format "bottom:%.3f-%.3f" $start $end] \
        -group -order
    set start $end
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks
