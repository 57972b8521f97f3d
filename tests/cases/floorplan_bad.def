VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 45000 N DO 1772 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_line_bank0.u_macro fakeram_256x128 + FIRM ( 30000 2160 ) FN ;
    - u_line_bank1.u_macro fakeram_256x128 + FIRM ( 13280 2160 ) N + HALO 1080 1080 1080 1080 ;
    - first_flop SDFHx1_ASAP7_75t_L + PLACED ( 5000 2160 ) FS ;
    - second_flop SDFHx1_ASAP7_75t_L + PLACED ( 8000 2160 ) FS ;
    - u_core_reset.stage1_q SDFHx1_ASAP7_75t_L + PLACED ( 11000 2160 ) FS ;
    - loose_flop SDFHx1_ASAP7_75t_L + PLACED ( 14000 2160 ) FS ;
    - scan_out_buffer BUFx2_ASAP7_75t_L + PLACED ( 17000 2160 ) FS ;
    - spare_buffer BUFx2_ASAP7_75t_L + PLACED ( 20000 2160 ) FS ;
    - spare_000_14 SDFHx1_ASAP7_75t_L + FIXED ( 23000 2160 ) FS ;
    - spare_001_tie TIELOx1_ASAP7_75t_L + FIXED ( 26000 2160 ) FS ;
    - spare_001_14 SDFHx1_ASAP7_75t_L + FIXED ( 26162 2160 ) FS ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 50000 49800 ) N ;
    - byp_clk + NET byp_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -200 -16 ) ( 200 16 )
        + PLACED ( 200 25000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 60000 200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 61000 200 ) N ;
    - ci_valid + NET ci_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 62000 200 ) N ;
    - byp_in_data[0] + NET byp_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -200 -20 ) ( 200 20 )
        + PLACED ( 200 30000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 2160 ) ( 10000 47840 ) ;
END SPECIALNETS
NETS 11 ;
    - core_clk ( PIN core_clk ) ( first_flop CLK ) ( u_core_reset.stage1_q CLK ) ( loose_flop CLK ) ( spare_000_14 CLK ) + USE SIGNAL ;
    - byp_clk ( PIN byp_clk ) ( second_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) + USE SIGNAL ;
    - first_q ( first_flop QN ) ( spare_000_14 SI ) + USE SIGNAL ;
    - spare_chain_q ( spare_000_14 QN ) ( second_flop SI ) + USE SIGNAL ;
    - spare_001_tie_lo ( spare_001_tie L ) ( spare_001_14 CLK ) ( spare_001_14 D ) ( spare_001_14 SE ) ( spare_001_14 SI ) + USE SIGNAL ;
    - second_q ( second_flop QN ) ( u_core_reset.stage1_q SI ) + USE SIGNAL ;
    - sync_q ( u_core_reset.stage1_q QN ) ( scan_out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer Y ) + USE SIGNAL ;
    - ci_valid ( PIN ci_valid ) ( spare_buffer A ) + USE SIGNAL ;
    - spare_q ( spare_buffer Y ) ( loose_flop D ) + USE SIGNAL
      + ROUTED M8 ( 20000 2300 ) ( 14000 2300 ) ;
END NETS
END DESIGN
