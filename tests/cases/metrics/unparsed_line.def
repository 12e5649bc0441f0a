# ============================================================================
# unparsed_line.def
# A component line that the reader cannot parse
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unparsed_line ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - buffer BUFx2_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    inverter INVx1_ASAP7_75t_R PLACED 810 540 N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
