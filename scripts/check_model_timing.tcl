set side   $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set constraints constraints/lltlb_top
set start  [clock seconds]

# DESIGN
# The flat side is the routed top with every copy of the slice from its own
# netlist and parasitics; the model side is one instance of the top's
# timing view, wired straight to ports of the same names.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
if {$side eq "flat"} {
    read_verilog $::env(CHECK_TOP_NETLIST)
    read_verilog $::env(CHECK_SLICE_NETLIST)
    link_design lltlb_top
    read_spef $::env(CHECK_TOP_SPEF)
    foreach copy [lsort [lmap cell [get_cells -filter "ref_name == lltlb_slice" *] {get_full_name $cell}]] {
        read_spef -path $copy $::env(CHECK_SLICE_SPEF)
    }
} else {
    read_verilog $::env(CHECK_WRAPPER)
    link_design $::env(CHECK_DESIGN)
}
puts "MODEL TIMING $side linked after [expr {[clock seconds] - $start}] s"

# CONSTRAINTS
# Function mode as the views were written, with every port delay counted
# from its clock's edge at the port, so that both sides see the same
# numbers. The views' arcs hold no derate, so the model is derated as a
# cell, as the chip will derate it. Flat, the slices' SRAMs also take their
# own 10%.
source $constraints/clocks_func.sdc
set_case_analysis 0 [get_ports test_mode]   ;# function, as the views
set_case_analysis 0 [get_ports scan_en]     ;# function, as the views
set_load 2 [all_outputs]
if {$side eq "flat"} {
    source constraints/lltlb_slice/derate.sdc
}
source $constraints/derate.sdc
set core_period 1176
set core_outside {-clock clk_core}
set fabric_outside {-clock clk_fabric}
source $constraints/core_ports.sdc
source $constraints/walker_port.sdc
source $constraints/ahb.sdc
source $constraints/test_ports.sdc
source $constraints/async_inputs.sdc
source $constraints/crossings.sdc

# The scan inputs all count from clk_core here. The one chain that starts
# on clk_fabric then crosses clocks on both sides alike.
set_input_delay -clock clk_core -max [expr {0.2 * $core_period}] [get_ports scan_in*]
set_input_delay -clock clk_core -min 0 [get_ports scan_in*]
# scan_en is held low, so scan_in reaches no D input and scan_out is read only in shift
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
set_propagated_clock [all_clocks]

# PORT SLACK
# A clock port's slack is that of the registers it clocks, which the model
# does not hold, and an input that drives nothing has a slack of its input
# delay alone. Both are marked and left to the judging.
set clock_ports [lsort -unique [concat {*}[lmap clock [all_clocks] {
    lmap source [get_property $clock sources] {get_full_name $source}}]]]
set out [open $::env(CHECK_REPORT) w]
puts $out "side $side"
puts $out "corner $corner"
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set direction [get_property [get_ports $port] direction]
    if {$port in $clock_ports} {
        puts $out "port $port $direction clock none none"
        continue
    }
    set kind timed
    if {$side eq "flat" && $direction eq "input"
            && [llength [get_pins -quiet -of_objects [get_nets -quiet $port]]] == 0} {
        set kind unread
    }
    set slacks {}
    foreach property {slack_max slack_min} {
        set slack [get_property [get_ports $port] $property]
        lappend slacks [expr {$slack eq "" || abs($slack) > 1e20 ? "none" : [format %.2f $slack]}]
    }
    puts $out "port $port $direction $kind [join $slacks]"
}
puts $out "end"
close $out
puts "MODEL TIMING $side done after [expr {[clock seconds] - $start}] s"
