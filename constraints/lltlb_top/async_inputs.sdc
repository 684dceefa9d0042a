# ASYNCHRONOUS INPUTS
# The resets and bist_start arrive at any time. They keep the budget of
# every port, 20% of clk_core counted from its mean arrival.
set outside [at_mean_arrival clk_core]
set inputs [get_ports {rst_core_n rst_fabric_n bist_start}]
set_input_delay {*}$outside -max [expr {0.2 * $core_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs

# The bounds start at each pin's buffer, which stands at the pin. Timed from
# the port, a bound would also hold the input delay and the latency of its
# reference register (about 0.8 ns), and not the way to the synchronizers.
# Before the ports are buffered (a synthesized netlist) the bound starts at
# the port itself.
set async_starts {}
foreach port {rst_core_n rst_fabric_n bist_start} {
    set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
    set buffered [expr {[llength $loads] == 1}]
    foreach load $loads {
        if {![string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} {
            set buffered 0
        }
    }
    if {$buffered} {
        lappend async_starts {*}$loads
    } else {
        lappend async_starts [get_ports $port]
    }
}

# Reset assertion is asynchronous and release passes two-flop synchronizers,
# so the way from a reset pin to each synchronizer stage is bounded in delay
# instead of being timed to a clock edge. bist_start enters a two-flop
# synchronizer and is bounded the same way up to its first stage.
set_max_delay 1000 -ignore_clock_latency -from $async_starts
# reset removal is settled by the synchronizers, and a synchronizer's first stage may go metastable, so no hold check holds
set_false_path -hold -from $inputs
