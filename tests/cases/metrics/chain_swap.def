# ============================================================================
# chain_swap.def
# Two chains that end on each other's scan output, one flop on none
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chain_swap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 2700 1476 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 1080 1476 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 1620 1476 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 3780 1476 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 4320 1476 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f1 SI ) + USE SIGNAL ;
    - scan_out[1] ( f0 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[0] ( f1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
