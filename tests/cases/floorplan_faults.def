VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stereo_occ ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 7000 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_lb_left.u_line_0.u_ram fakeram_256x128 + FIXED ( 20000 2160 ) E ;
    - u_median_left.u_class_row_0.u_ram fakeram7_256x32 + FIXED ( 340000 2160 ) N ;
    - u_lb_left.u_line_1.u_ram fakeram_256x128 + FIXED ( 100000 2160 ) N ;
    - u_lb_left.u_line_2.u_ram fakeram_256x128 + FIXED ( 78280 2160 ) N ;
    - u_stream.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 150012 2160 ) N ;
    - u_cfg_sync.u_request_sync.sample$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 160002 2160 ) N ;
    - halo_intruder INVx1_ASAP7_75t_L + PLACED ( 339012 10260 ) N ;
    - PHY_EDGE_ROW_0_Left TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -800 -90000 ) ( 800 90000 )
        + FIXED ( 200000 100000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5148 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 120012 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 121020 42 ) N ;
    - pix_left[0] + NET pix_left[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1020 199958 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 320004 199958 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 200000 10000 ) ( 200000 190000 ) ;
END SPECIALNETS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( u_stream.count\[0\]$_DFF_P_ CLK ) ( u_cfg_sync.u_request_sync.sample$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_stream.count\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_0_1 ( u_stream.count\[0\]$_DFF_P_ QN ) ( u_cfg_sync.u_request_sync.sample$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_cfg_sync.u_request_sync.sample$_DFF_P_ QN ) + USE SIGNAL ;
    - pix_left[0] ( PIN pix_left[0] ) ( halo_intruder A ) + USE SIGNAL
      + ROUTED M8 ( 1020 199000 ) ( 1020 150000 ) ;
END NETS
END DESIGN
