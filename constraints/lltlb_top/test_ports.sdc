# TEST PORTS
# Scan, test and BIST result pins take 20% of clk_core outside.
set budget [expr {0.2 * $core_period}]

# The scan inputs are timed by the mode: scan_ports_capture.sdc in function
# and BIST, the shift phases and clk_core in the flow.
set inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max $budget $inputs
set_input_delay {*}$core_outside -min 0 $inputs

set outputs [get_ports {scan_out[*] bist_done bist_fail}]
set_output_delay {*}$core_outside -max $budget $outputs
set_output_delay {*}$core_outside -min 0 $outputs
