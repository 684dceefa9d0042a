# FLOORPLAN
# The core is 3074 sites by 479 rows, with one row height of die above and
# below it, so that the outer rails keep their vias. The row count moves in
# steps of eight rows (2.16 um, 45 M4 pitches), so that the SRAM pins stay on
# the M4 tracks.
set die_area          {0 0 165.996 129.87}
set core_area         {0 0.27 165.996 129.6}
set sram_cell         fakeram_256x128
# Ways 0 and 1 face the west channel, ways 2 and 3 the east one. The SRAM
# tops are flush with the core, which puts their M4 pins on the M4 tracks
# (pitch 0.048 um) but their bottom edge off the rows.
set sram_bottom       45.6
set sram_center_x     82.998
set sram_halo         {0.54 0.54}
set routing_signal    M2-M6
set routing_clock     M4-M6

# PINS
set pin_layer         M5
set pin_edge_margin   3.0
set pin_order {
    request       {req_valid req_data* req_credit}
    response      {rsp_valid rsp_data* rsp_credit}
    walk          {walk_valid walk_data* walk_credit}
    fill          {fill_valid fill_data* fill_credit}
    invalidation  {inv_valid inv_data* inv_done}
    status        {idle init_busy parity_error fill_dropped inject_valid inject_kind* bist_run bist_done bist_fail* slice_id*}
    scan          {test_mode scan_en scan_in* scan_out*}
    clock_reset   {clk rst_n}
}

# GRID
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25
set rail_width        0.018
# The M5 offset keeps every strap pair about 1 um clear of the SRAM
# edges, where a strap would touch too little of an M4 rail for a via.
set m5_strap          {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 4.5}
set m6_strap          {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# SCAN
set scan_cell         SDFHx1_ASAP7_75t
set scan_from_cell    DFFHQNx1_ASAP7_75t
set scan_chain_limit  600
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_exclude      {}
set scan_band         2.16
# All fourteen chains shift on clk, in the group of the slice's column.
set scan_groups       {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13}}
set scan_group_roots  {}
set scan_last_excluded {}

# PLACEMENT
set place_density     0.62
set port_buffer       BUFx2_ASAP7_75t_R
set max_fanout        24

# CLOCK TREE
# The tree is built for 50 ps at the slow corner, under the 60 ps clock pin
# limit at typical, and estimated on M5, where its trunks will run.
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer   BUFx16f_ASAP7_75t_L
set cts_wire_layer    M5
set cts_max_slew      50
set cts_max_skew      25
set setup_margin      10
# Flat timing reads hold inside the slice about 6 ps worse than the slice
# alone, and routing takes a few more, so hold is repaired to 15 ps.
set hold_margin       15

# ROUTING
set layer_adjustment  0.25
set slew_margin       0
# The routed database's extraction reads long nets' slews up to a fifth
# below sign-off's, so the ECO stage holds slews 20% under the limit.
set eco_slew_margin   20
# Each threshold flavour has its own implant, so each gets its own fillers.
set fill_cells        {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
