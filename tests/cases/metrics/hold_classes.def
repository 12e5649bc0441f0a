# ============================================================================
# hold_classes.def
# One hold buffer of each class, over the area limit
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_classes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - launch_a DFFHQNx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - capture_b DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - capture_a DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
    - scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 5400 540 ) N ;
    - gate_b ICGx1_ASAP7_75t_R + PLACED ( 7020 540 ) N ;
    - clock_a BUFx4_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
    - logic AND2x2_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - ram fakeram_256x64 + FIXED ( 30000 2000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 2700 810 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 3780 810 ) FS ;
    - output_hold5 BUFx2_ASAP7_75t_SL + PLACED ( 4320 810 ) FS ;
    - scan_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 9720 540 ) N ;
    - capture_c DFFHQNx1_ASAP7_75t_R + PLACED ( 11340 540 ) N ;
    - input_inverter INVx1_ASAP7_75t_R + PLACED ( 4860 810 ) FS ;
    - hold6 BUFx2_ASAP7_75t_R + PLACED ( 5400 810 ) FS ;
    - hold7 BUFx2_ASAP7_75t_R + PLACED ( 5940 810 ) FS ;
    - hold8 BUFx2_ASAP7_75t_R + PLACED ( 6480 810 ) FS ;
    - hold9 BUFx2_ASAP7_75t_R + PLACED ( 7020 810 ) FS ;
    - test_logic AND2x2_ASAP7_75t_R + PLACED ( 7560 810 ) FS ;
    - clock_b INVx2_ASAP7_75t_R + PLACED ( 8640 810 ) FS ;
    - fifo fakeregfile_64x64 + FIXED ( 50000 2000 ) N ;
    - read_inverter INVx1_ASAP7_75t_R + PLACED ( 9180 810 ) FS ;
    - hold10 BUFx2_ASAP7_75t_R + PLACED ( 9720 810 ) FS ;
    - capture_d DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 540 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_a + NET clk_a + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 540 49856 ) N ;
    - clk_b + NET clk_b + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 1080 49856 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 1620 49856 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 2160 49856 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 4320 49856 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 2700 49856 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 3240 49856 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 3780 49856 ) N ;
END PINS
NETS 26 ;
    - clk_a ( PIN clk_a ) ( clock_a A ) + USE CLOCK ;
    - clk_a_leaf ( clock_a Y ) ( launch_a CLK ) ( capture_a CLK ) ( scan_flop CLK ) ( ram clk )
      ( scan_flop2 CLK ) ( capture_c CLK )
      ( fifo wclk ) ( capture_d CLK ) + USE CLOCK ;
    - clk_b ( PIN clk_b ) ( clock_b A ) + USE CLOCK ;
    - clk_b_inverted ( clock_b Y ) ( gate_b CLK ) + USE CLOCK ;
    - clk_b_gated ( gate_b GCLK ) ( capture_b CLK ) ( fifo rclk ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( scan_flop SE ) ( scan_flop2 SE ) ( gate_b SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( hold1 A ) + USE SIGNAL ;
    - scan_hold ( hold1 Y ) ( scan_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( scan_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - q_a ( launch_a QN ) ( hold2 A ) ( hold3 A ) ( logic A ) ( hold8 A ) + USE SIGNAL ;
    - ram_hold ( hold2 Y ) ( ram addr_in[0] ) + USE SIGNAL ;
    - cross_hold ( hold3 Y ) ( capture_b D ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( hold4 A ) ( input_inverter A ) + USE SIGNAL ;
    - data_in_n ( input_inverter Y ) ( hold7 A ) + USE SIGNAL ;
    - input_hold ( hold7 Y ) ( capture_c D ) + USE SIGNAL ;
    - in_hold ( hold4 Y ) ( capture_a D ) ( scan_flop D ) + USE SIGNAL ;
    - q_ca ( capture_a QN ) ( logic B ) ( hold6 A ) ( test_logic B ) + USE SIGNAL ;
    - scan_link ( hold6 Y ) ( scan_flop2 SI ) + USE SIGNAL ;
    - and_out ( logic Y ) ( output_hold5 A ) + USE SIGNAL ;
    - same_hold ( output_hold5 Y ) ( launch_a D ) + USE SIGNAL ;
    - data_out ( hold8 Y ) ( PIN data_out ) ( scan_flop2 D ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( hold9 A ) + USE SIGNAL ;
    - test_hold ( hold9 Y ) ( test_logic A ) + USE SIGNAL ;
    - fifo_data ( fifo rdata_out[0] ) ( read_inverter A ) + USE SIGNAL ;
    - fifo_data_n ( read_inverter Y ) ( hold10 A ) + USE SIGNAL ;
    - fifo_hold ( hold10 Y ) ( capture_d D ) + USE SIGNAL ;
END NETS
END DESIGN
