VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 286740 145800 ) ;
COMPONENTS 3 ;
    - u_cp_store0.u_macro fakeram7_64x256 + FIXED ( 110160 95040 ) N ;
    - u_cp_store1.u_macro fakeram7_64x256 + FIXED ( 143482 95040 ) N ;
    - u_fmv_bank0.u_macro fakeram_256x64 + FIXED ( 25002 2160 ) N ;
END COMPONENTS
END DESIGN
