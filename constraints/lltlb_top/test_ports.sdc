# TEST PORTS
# Scan, test and BIST result pins take 20% of clk_core outside.
set budget [expr {0.2 * $core_period}]

set inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max $budget $inputs
set_input_delay {*}$core_outside -min 0 $inputs

set outputs [get_ports {scan_out[*] bist_done bist_fail}]
set_output_delay {*}$core_outside -max $budget $outputs
set_output_delay {*}$core_outside -min 0 $outputs
