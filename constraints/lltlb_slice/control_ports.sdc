# CONTROL PORTS
# Reset, invalidation, error injection and BIST signals come from registers
# of the top and keep the same 80% outside share as the crossbar hops.
set budget [expr {0.8 * $slice_period}]

set inputs [get_ports {rst_n slice_id[*] inv_valid inv_data[*] inject_valid inject_kind[*] bist_run}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {inv_done idle init_busy parity_error fill_dropped bist_done bist_fail[*]}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
