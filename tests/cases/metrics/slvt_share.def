# ============================================================================
# slvt_share.def
# One SLVT cell among three logic cells
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_share ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - flop DFFHQNx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - buffer BUFx2_ASAP7_75t_SL + PLACED ( 540 810 ) FS ;
    - inverter INVx1_ASAP7_75t_R + PLACED ( 810 810 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + SOURCE DIST + FIXED ( 1620 540 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1512 810 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 1080 1476 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( flop CLK ) + USE SIGNAL ;
    - q ( flop QN ) ( buffer A ) + USE SIGNAL ;
    - d ( buffer Y ) ( inverter A ) ( flop D ) + USE SIGNAL ;
END NETS
END DESIGN
