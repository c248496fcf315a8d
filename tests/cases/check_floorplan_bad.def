VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 291600 145800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 5360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 100440 N DO 5360 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - bank_turned fakeram_256x64 + FIXED ( 40000 40000 ) S ;
    - bank_alone fakeram_256x64 + FIXED ( 100000 40000 ) N ;
    - bank_blocked fakeram_256x64 + FIXED ( 150000 100000 ) FN ;
    - table_below fakeregfile_128x64 + FIXED ( 168000 40000 ) N ;
    - inverter_in_notch INVx1_ASAP7_75t_L + PLACED ( 250000 120000 ) N ;
    - inverter_in_halo INVx1_ASAP7_75t_SL + PLACED ( 110000 39000 ) N ;
    - core_flop SDFHx1_ASAP7_75t_L + PLACED ( 60000 10000 ) N ;
    - axi_flop SDFHx1_ASAP7_75t_SL + PLACED ( 61000 10000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 0 50000 ) N ;
    - clk_axi + NET clk_axi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 0 60000 ) N ;
    - pipe0_req_valid + NET pipe0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -300 ) ( 20 300 )
        + FIXED ( 20000 145800 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 250000 145800 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 291600 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 291600 21000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 240000 1080 ) ( 240000 144720 ) ;
END SPECIALNETS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( core_flop CLK ) + USE SIGNAL ;
    - clk_axi ( PIN clk_axi ) ( axi_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SI ) + USE SIGNAL ;
    - core_q ( core_flop QN ) ( axi_flop SI ) ( inverter_in_halo A ) + USE SIGNAL ;
    - scan_out[0] ( axi_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - stray ( inverter_in_notch Y ) + ROUTED M3 ( 250000 110000 ) ( * 120000 ) + USE SIGNAL ;
END NETS
END DESIGN
