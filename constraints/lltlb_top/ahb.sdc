# AHB-LITE SLAVE
# The fabric takes 1.0 ns of each clk_fabric cycle outside.
set inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -max 1000 $inputs
set_input_delay {*}$fabric_outside -min 0 $inputs

set outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric_outside -max 1000 $outputs
set_output_delay {*}$fabric_outside -min 0 $outputs
