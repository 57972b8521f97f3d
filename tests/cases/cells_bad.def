VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2592 1080 ) ;
ROW ROW_0 asap7sc7p5t 216 270 FS DO 16 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 540 N DO 16 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 216 270 ) FS ;
    - u_gate_0 INVx1_ASAP7_75t_SL + PLACED ( 270 270 ) FS ;
    - u_gate_1 NAND2x1_ASAP7_75t_SL + PLACED ( 432 270 ) FS ;
    - u_gate_2 NAND2x1_ASAP7_75t_L + PLACED ( 648 270 ) FS ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 216 540 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - spare_000_9 INVx1_ASAP7_75t_L + FIXED ( 810 270 ) FS ;
END COMPONENTS
END DESIGN
