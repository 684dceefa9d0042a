# PHASE PORT BUDGETS
# In shift and capture every port is timed against the phase of the group
# that holds its registers, with 20% of the phase period outside.
set budget [expr {0.2 * $phase_period}]
foreach group {0 1 2 3} {
    set phase_outside($group) [at_mean_arrival clk_shift$group]
}

# CORE PORTS
# Core c's port registers stand in column c / 2.
foreach core {0 1 2 3 4 5 6 7} {
    set outside $phase_outside([expr {$core / 2}])
    set inputs [get_ports "core${core}_req_valid core${core}_req_data[*] core${core}_rsp_credit"]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set outputs [get_ports "core${core}_req_ready core${core}_rsp_valid core${core}_rsp_data[*]"]
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# WALKER PORT
# The walker port stage is at the east end, in group 3.
set inputs [get_ports {walk_req_ready walk_fill_valid walk_fill_data[*]}]
set_input_delay {*}$phase_outside(3) -max $budget $inputs
set_input_delay {*}$phase_outside(3) -min 0 $inputs
set outputs [get_ports {walk_req_valid walk_req_data[*] walk_fill_ready}]
set_output_delay {*}$phase_outside(3) -max $budget $outputs
set_output_delay {*}$phase_outside(3) -min 0 $outputs

# AHB-LITE, TEST AND BIST PORTS
# The fabric flops shift on phase 0 through their own mux, and the test
# controller and BIST results belong to group 0.
set inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready test_mode scan_en}]
set_input_delay {*}$phase_outside(0) -max $budget $inputs
set_input_delay {*}$phase_outside(0) -min 0 $inputs
set outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] bist_done bist_fail}]
set_output_delay {*}$phase_outside(0) -max $budget $outputs
set_output_delay {*}$phase_outside(0) -min 0 $outputs

source $sdc_dir/scan_chains.sdc
