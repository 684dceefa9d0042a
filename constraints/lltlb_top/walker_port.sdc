# WALKER PORT
# The walker pool sits across the cluster and takes 650 ps outside.
set inputs [get_ports {walk_req_ready walk_fill_valid walk_fill_data[*]}]
set_input_delay {*}$core_outside -max 650 $inputs
set_input_delay {*}$core_outside -min 0 $inputs

set outputs [get_ports {walk_req_valid walk_req_data[*] walk_fill_ready}]
set_output_delay {*}$core_outside -max 650 $outputs
set_output_delay {*}$core_outside -min 0 $outputs
