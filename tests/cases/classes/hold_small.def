# ============================================================================
# hold_small.def
# Seven hold buffers among a few registers
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - core_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - swc_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
    - ram fakeram_256x64 + FIXED ( 30000 2000 ) N ;
    - u_port0 tiny_port + FIXED ( 20000 20000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 2700 810 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 3780 810 ) FS ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 4320 810 ) FS ;
    - hold6 BUFx4_ASAP7_75t_R + PLACED ( 4860 810 ) FS ;
    - output_hold7 BUFx2_ASAP7_75t_SL + PLACED ( 5400 810 ) FS ;
    - input1 HB1xp67_ASAP7_75t_R + PLACED ( 5940 810 ) FS ;
    - logic AND2x2_ASAP7_75t_R + PLACED ( 6480 810 ) FS ;
    - FILLER_0 DECAPx10_ASAP7_75t_R + PLACED ( 7020 810 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
