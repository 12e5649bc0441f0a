# ============================================================================
# loose_outline.def
# The cells of over_utilization.def in four rows
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN loose_outline ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - flop DFFHQNx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - buffer BUFx2_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - inverter INVx1_ASAP7_75t_R + PLACED ( 810 810 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1620 540 ) N ;
    - FILLER_0 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 972 810 ) FS ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1512 810 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 1080 2016 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( flop CLK ) + USE SIGNAL ;
    - q ( flop QN ) ( buffer A ) + USE SIGNAL ;
    - d ( buffer Y ) ( inverter A ) + USE SIGNAL ;
END NETS
END DESIGN
