# release layout before the edits of eco_spares_bad.edits
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56160 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - spare_000_tie TIELOx1_ASAP7_75t_L + FIXED ( 2160 1080 ) N ;
    - spare_000_0 INVx1_ASAP7_75t_L + FIXED ( 2322 1080 ) N ;
    - spare_000_1 BUFx2_ASAP7_75t_L + FIXED ( 2484 1080 ) N ;
    - spare_000_2 BUFx2_ASAP7_75t_L + FIXED ( 2754 1080 ) N ;
    - spare_000_3 SDFHx1_ASAP7_75t_L + FIXED ( 3024 1080 ) N ;
    - spare_001_tie TIELOx1_ASAP7_75t_L + FIXED ( 40014 1080 ) N ;
    - spare_001_0 INVx1_ASAP7_75t_L + FIXED ( 40176 1080 ) N ;
    - spare_001_1 BUFx2_ASAP7_75t_L + FIXED ( 40338 1080 ) N ;
    - spare_001_2 BUFx2_ASAP7_75t_L + FIXED ( 40608 1080 ) N ;
    - spare_001_3 SDFHx1_ASAP7_75t_L + FIXED ( 40878 1080 ) N ;
    - u_clkbuf BUFx2_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - u_reg SDFHx1_ASAP7_75t_L + PLACED ( 2430 1350 ) FS ;
    - u_gate INVx1_ASAP7_75t_L + PLACED ( 3780 1350 ) FS ;
    - u_load INVx1_ASAP7_75t_L + PLACED ( 3942 1350 ) FS ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE CLOCK ;
    - byp_clk + NET byp_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - spare_000_tie_lo ( spare_000_tie L ) ( spare_000_0 A ) ( spare_000_1 A ) ( spare_000_2 A ) ( spare_000_3 CLK ) ( spare_000_3 D ) ( spare_000_3 SE ) ( spare_000_3 SI ) + USE SIGNAL ;
    - spare_001_tie_lo ( spare_001_tie L ) ( spare_001_0 A ) ( spare_001_1 A ) ( spare_001_2 A ) ( spare_001_3 CLK ) ( spare_001_3 D ) ( spare_001_3 SE ) ( spare_001_3 SI ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_clkbuf A ) + USE CLOCK ;
    - clk_leaf ( u_clkbuf Y ) ( u_reg CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_reg SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_reg SI ) + USE SIGNAL ;
    - n_chain ( u_reg QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - n_d ( u_gate Y ) ( u_reg D ) ( u_load A ) + USE SIGNAL ;
END NETS
END DESIGN
