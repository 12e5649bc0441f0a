# ============================================================================
# chain_fork.def
# A scan input that feeds two scan flops
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chain_fork ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 2700 1476 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 1080 1476 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 4320 1476 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) ( f1 SI ) + USE SIGNAL ;
    - scan_out[0] ( f1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
