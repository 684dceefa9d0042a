# SCAN PORTS OUTSIDE SHIFT
# Each scan input is timed on the clock of the first register of its chain,
# so that no chain's input crosses clocks: clk_core, 20% of its period from
# the registers' mean arrival, except for the chain of group 0 that starts
# on clk_fabric registers (the AHB-Lite side), which takes 20% of clk_fabric
# from the fabric's mean arrival. That chain is found from its first
# register's SI pin back through the hold buffers to its port.
proc scan_port_of {pin} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [get_nets -of_objects $pin]
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports] > 0} {
            return [get_full_name [lindex $ports 0]]
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return ""
        }
        set inputs [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return ""
        }
        set pin $inputs
    }
    return ""
}
set fabric_scan_ports {}
foreach pin [all_registers -clock clk_fabric -data_pins] {
    if {[string match */SI [get_full_name $pin]]} {
        set port [scan_port_of $pin]
        if {[string match scan_in* $port]} {
            lappend fabric_scan_ports $port
        }
    }
}
foreach port [get_ports scan_in[*]] {
    if {[get_full_name $port] in $fabric_scan_ports} {
        set_input_delay {*}$fabric_outside -max [expr {0.2 * 2000}] $port
        set_input_delay {*}$fabric_outside -min 0 $port
    } else {
        set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] $port
        set_input_delay {*}$core_outside -min 0 $port
    }
}

# With scan_en held low every scan flop selects D, so a value on scan_in
# reaches no register in function or BIST, and the tester reads scan_out only
# while shifting. Setup from scan_in and to scan_out is therefore false here;
# hold stays. scripts/check_scan_ports.tcl proves on the final netlists that
# scan_in reaches only SI pins (through lockup latches and slice scan inputs)
# and that scan_out carries only the state of the chain's last cell.
set_false_path -setup -from [get_ports scan_in[*]]   ;# SI is deselected while scan_en is 0
set_false_path -setup -to [get_ports scan_out[*]]    ;# sampled by the tester only in shift
