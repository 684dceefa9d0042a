# TEST PORTS
# Scan and test pins run to the top's west edge without a register on the
# way, so the top's wire takes 40% of the period besides its own 20%.
set budget [expr {0.6 * $slice_period}]

set inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
