# FLOORPLAN
# A 2:1 outline of 13010 sites by 1301 rows. The core keeps one row height
# free at the south and north edges, so that the outer rails keep their vias.
set die_area          {0 0 702.54 351.27}
set core_area         {0 0.27 702.54 351.0}
set slice_cell        lltlb_slice
# Slice s stands in column s mod 4, slices 0 to 3 south and 4 to 7 north.
# Columns repeat every 175.824 um (a 9.828 um channel), a multiple of 0.432 um
# so that the slices' M5 pins stay on the top's M5 tracks. The rows are
# 140.4 um apart (a 10.53 um channel), 26 pitches of the slices' M6 supply
# pins, so that one set of M8 straps lies over both rows. The south row's
# bottom edge (80.73 um) is the top of the strip.
set slice_x0          4.752
set slice_pitch_x     175.824
set slice_y           {80.73 221.13}
set slice_halo        {1.08 1.08}
set routing_signal    M2-M7
set routing_clock     M4-M7

# PINS
set pin_south_layer   M5
set pin_west_layer    M4
set pin_edge_margin   4.0
set walker_pins       {walk_req_valid walk_req_ready walk_req_data* walk_fill_valid walk_fill_ready walk_fill_data*}
set walker_span       40.0
set west_pin_order {
    ahb           {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata*}
    clock_reset   {clk_core clk_fabric rst_core_n rst_fabric_n}
    test          {test_mode scan_en bist_start bist_done bist_fail}
    scan          {scan_in* scan_out*}
}
set west_pin_span     {2.0 72.0}

# GRID
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25
set rail_width        0.018
set m5_strap          {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0}
set m6_strap          {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.213}
set m8_strap          {-width 0.288 -spacing 0.096 -pitch 5.4}

# BUMPS
set bump_pitch        50.0
set bump_origin       {25.0 25.0}
set bump_pad          16.0

# SCAN
set scan_cell         SDFHx1_ASAP7_75t
set scan_from_cell    DFFHQNx1_ASAP7_75t
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_chain_limit  600
# The phase counter and its pacing flops make the shift clocks and stay out
# of the chains.
set scan_exclude      {*u_test_ctrl.johnson* *u_test_ctrl.scan_en_q* *u_test_ctrl.pace*}
set scan_band         2.16
# Group g shifts on the mux of group g; the fabric flops shift with group 0.
# Each group has five chains of the top's own, 112 + 5g to 116 + 5g.
set scan_groups {
    0 {112 113 114 115 116}
    1 {117 118 119 120 121}
    2 {122 123 124 125 126}
    3 {127 128 129 130 131}
}
set scan_group_roots {
    0 {*group?0?.u_clock_mux/* *u_fabric_clock_mux/*}
    1 {*group?1?.u_clock_mux/*}
    2 {*group?2?.u_clock_mux/*}
    3 {*group?3?.u_clock_mux/*}
}
set scan_last_excluded {*sync/stage1*}

# PLACEMENT
set place_density     0.60
set port_buffer       BUFx2_ASAP7_75t_R
set max_fanout        24

# REGIONS
# The controllers take the west end of the strip's north half; core 0's
# ingress and egress keep its south half under their pins.
set controller_cells  {u_ctrl.* u_ctrl/* u_sequencer.* u_sequencer/* u_order_fifo.* u_idle_monitor.*
                       u_test_ctrl.johnson* u_test_ctrl.scan_en_q* u_test_ctrl.pace*
                       u_test_ctrl.u_*}
set controller_box    {0 37.0 100.0 80.73}

# CLOCK TRUNK
# clk_core and the four phases run along the strip at this height, below the
# controller region, to the root at the strip's centre and on through the
# H-tree's two branch points to the column roots. A trunk segment is at most
# one step long.
set trunk_y           35.1
set trunk_step        85.0
set trunk_buffer      BUFx12f_ASAP7_75t_L
set trunk_root_buffer BUFx16f_ASAP7_75t_L
set group_mux_pattern {u_test_ctrl.group?%d?.u_clock_mux/*}
set fabric_mux_pattern {u_test_ctrl.u_fabric_clock_mux/*}

# CLOCK TREE
# As in the slice: built for 50 ps at the slow corner and estimated on M5.
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer   BUFx16f_ASAP7_75t_L
set cts_wire_layer    M5
set cts_max_slew      50
set cts_max_skew      25
set balance_step      22.0   ;# a trunk buffer's delay after a mux, slow corner
set gate_move_limit   20.0   ;# a gate further than this from its registers' centre moves there
set setup_margin      10
set hold_margin       15

# PORT SKEW
# Sign-off holds the registers on port paths within 5% of the period of the
# mean clock arrival, or 30 ps where that is more, in function mode. The
# asynchronous inputs carry no port budget and are left out.
set port_skew_clocks  {clk_core clk_fabric}
set port_skew_case    {test_mode 0 scan_en 0}
set port_skew_skipped {rst_core_n rst_fabric_n bist_start}
set port_skew_share   0.05
set port_skew_floor   30.0

# ROUTING
set layer_adjustment  0.25
# Detailed routing adds up to a tenth to the slew of long nets in the walk
# chain, so repair on the global route keeps that much below the limit.
set slew_margin       10
# The routed database's extraction reads long nets' slews up to a fifth
# below sign-off's, so the ECO stage holds slews 20% under the limit.
set eco_slew_margin   20
# The groups' shift edges are balanced again on the routed wires, for 50 ps
# over the 1.0 ns that the specification asks between any two groups.
set shift_balance_rounds 3
set shift_balance_target 1050.0
set shift_core_period 1250.0   ;# clk_core from the tester in shift mode
set fill_cells        {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
