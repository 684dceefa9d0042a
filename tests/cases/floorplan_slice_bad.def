VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lltlb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 156060 123390 ) ;
COMPONENTS 7 ;
    - g_way\[0\].u_way.u_sram/u_ram fakeram_256x128 + FIXED ( 0 39120 ) FN ;
    - g_way\[1\].u_way.u_sram/u_ram fakeram_256x128 + FIXED ( 40000 39120 ) FN ;
    - g_way\[2\].u_way.u_sram/u_ram fakeram_256x128 + FIXED ( 99000 39120 ) FN ;
    - g_way\[3\].u_way.u_sram/u_ram fakeram_256x128 + FIXED ( 139000 39120 ) N ;
    - first_reg SDFHx1_ASAP7_75t_R + PLACED ( 20000 10260 ) N ;
    - second_reg SDFHx1_ASAP7_75t_R + PLACED ( 56900 60000 ) N ;
    - scan_buffer BUFx2_ASAP7_75t_R + PLACED ( 30000 10260 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 71000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 72000 123348 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 73000 42 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( first_reg CLK ) ( second_reg CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_buffer A ) + USE SIGNAL ;
    - chain_head ( scan_buffer Y ) ( first_reg SI ) + USE SIGNAL ;
    - chain_link ( first_reg QN ) ( second_reg SI ) + USE SIGNAL ;
    - chain_tail ( second_reg QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
