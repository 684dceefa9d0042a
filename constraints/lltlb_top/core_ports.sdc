# CORE PORTS
# The cluster interconnect abuts the south edge and takes 470 ps outside.
set inputs [get_ports {core*_req_valid core*_req_data[*] core*_rsp_credit}]
set_input_delay {*}$core_outside -max 470 $inputs
set_input_delay {*}$core_outside -min 0 $inputs

set outputs [get_ports {core*_req_ready core*_rsp_valid core*_rsp_data[*]}]
set_output_delay {*}$core_outside -max 470 $outputs
set_output_delay {*}$core_outside -min 0 $outputs
