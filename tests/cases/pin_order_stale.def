VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_order_stale ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 10044 9800 ) N ;
    - ci_data[0] + NET ci_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 4032 9800 ) N ;
    - ci_data[1] + NET ci_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 5040 9800 ) N ;
    - fo_valid + NET fo_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 8028 200 ) N ;
    - byp_in_valid + NET byp_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -200 -16 ) ( 200 16 )
        + FIXED ( 200 5040 ) N ;
    - byp_out_valid + NET byp_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -200 -16 ) ( 200 16 )
        + FIXED ( 19800 5040 ) N ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - ci_data[0] ( PIN ci_data[0] ) + USE SIGNAL ;
    - ci_data[1] ( PIN ci_data[1] ) + USE SIGNAL ;
    - fo_valid ( PIN fo_valid ) + USE SIGNAL ;
    - byp_in_valid ( PIN byp_in_valid ) + USE SIGNAL ;
    - byp_out_valid ( PIN byp_out_valid ) + USE SIGNAL ;
END NETS
END DESIGN
