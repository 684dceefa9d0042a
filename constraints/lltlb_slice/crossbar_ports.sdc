# CROSSBAR AND WALK PORTS
# Every slice port has a register beside its pin, and the hop to the top's
# register takes the rest of the cycle, so the slice keeps the last 20%.
set budget [expr {0.8 * $slice_period}]

# REQUEST HOP
# The top's request register stands at the slice's column, so its hop is
# short, and the slice keeps 40% for the bypass into the SRAM address
# registers.
set request_budget [expr {0.6 * $slice_period}]
set inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max $request_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports req_credit]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# RESPONSE HOP
set inputs [get_ports rsp_credit]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# WALK AND FILL HOPS
set inputs [get_ports {walk_credit fill_valid fill_data[*]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {walk_valid walk_data[*] fill_credit}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
