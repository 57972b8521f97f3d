VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_order_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 5 ;
    - a_north + NET a_north + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 10044 9800 ) N ;
    - b_inside + NET b_inside + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 10044 5000 ) N ;
    - d_south + NET d_south + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 8028 200 ) N ;
    - e_south + NET e_south + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 8028 200 ) N ;
    - c_unplaced + NET c_unplaced + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - a_north ( PIN a_north ) + USE SIGNAL ;
    - b_inside ( PIN b_inside ) + USE SIGNAL ;
    - d_south ( PIN d_south ) + USE SIGNAL ;
    - e_south ( PIN e_south ) + USE SIGNAL ;
    - c_unplaced ( PIN c_unplaced ) + USE SIGNAL ;
END NETS
END DESIGN
