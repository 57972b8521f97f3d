VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_layers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - clkbuf_0 BUFx12f_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
    - clkbuf_leaf_0 BUFx4_ASAP7_75t_L + PLACED ( 5400 270 ) FS ;
    - ff0 SDFHx1_ASAP7_75t_L + PLACED ( 6480 270 ) FS ;
    - ff1 SDFHx1_ASAP7_75t_L + PLACED ( 8100 270 ) FS ;
    - ff2 SDFHx1_ASAP7_75t_L + PLACED ( 2160 270 ) FS ;
    - gate0 NAND2x1_ASAP7_75t_L + PLACED ( 3240 270 ) FS ;
    - clkbuf_1 BUFx4_ASAP7_75t_L + PLACED ( 4320 1350 ) N ;
    - clkgate_0 ICGx1_ASAP7_75t_L + PLACED ( 8640 1350 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 5400 5200 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 2160 5200 ) N ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0 A ) + USE CLOCK
      + ROUTED M7 ( 5400 5200 ) ( 1200 * ) M7_M6
      NEW M6 ( 1200 5200 ) ( * 400 ) ;
    - clknet_0 ( clkbuf_0 Y ) ( clkbuf_leaf_0 A ) ( clkbuf_1 A ) + USE CLOCK
      + ROUTED M3 ( 1300 400 ) ( * 4400 ) M3_M4
      NEW M6 ( 1300 4400 ) ( 5500 * ) ;
    - clknet_leaf_0 ( clkbuf_leaf_0 Y ) ( ff0 CLK ) ( ff1 CLK ) + USE CLOCK
      + ROUTED M2 ( 5600 400 ) ( 8200 * ) ;
    - clknet_1 ( clkbuf_1 Y ) ( clkgate_0 CLK ) + USE CLOCK
      + ROUTED M4 ( 4400 1500 ) ( 8700 * ) ;
    - cfg_clk ( PIN cfg_clk ) ( ff2 CLK ) ( gate0 A ) + USE CLOCK ;
END NETS
END DESIGN
