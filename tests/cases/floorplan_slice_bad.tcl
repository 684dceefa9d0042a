set die_area          {0 0 156.06 123.39}
set core_area         {0 0.27 156.06 123.12}
set sram_halo         {0.54 0.54}
set routing_signal    M2-M7
set routing_clock     M4-M6
set pin_layer         M5
set scan_groups       {clk {0}}
set scan_group_roots  {}
set scan_chain_limit  700
set scan_in_port      scan_in
set scan_out_port     scan_out
