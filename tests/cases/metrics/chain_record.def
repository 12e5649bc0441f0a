# ============================================================================
# chain_record.def
# Three-flop chain through a buffer and an inverter pair
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chain_record ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - inv0 INVx1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - inv1 INVx1_ASAP7_75t_R + PLACED ( 1620 810 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 2700 1476 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 3240 1476 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 1080 1476 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 4320 1476 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( hold1 A ) + USE SIGNAL ;
    - s0 ( hold1 Y ) ( f0 SI ) + USE SIGNAL ;
    - q0 ( f0 QN ) ( inv0 A ) + USE SIGNAL ;
    - n0 ( inv0 Y ) ( inv1 A ) + USE SIGNAL ;
    - n1 ( inv1 Y ) ( f1 SI ) ( f0 D ) + USE SIGNAL ;
    - q1 ( f1 QN ) ( f2 SI ) + USE SIGNAL ;
    - scan_out[0] ( f2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
