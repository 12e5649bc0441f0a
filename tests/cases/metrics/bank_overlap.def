# ============================================================================
# bank_overlap.def
# A partition that overlaps the bank tile below it
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bank_overlap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
COMPONENTS 4 ;
    - u_port0 tiny_port + FIXED ( 1000 52000 ) N ;
    - u_port1 tiny_port + FIXED ( 15000 42000 ) N ;
    - u_bank0.u_macro0.u_macro fakeram_256x64 + FIXED ( 1000 2000 ) FN ;
    - u_bank0.u_macro1.u_macro fakeram_256x64 + FIXED ( 20000 2000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + FIXED ( 20000 59856 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_port0 clk ) ( u_port1 clk ) ( u_bank0.u_macro0.u_macro clk )
      ( u_bank0.u_macro1.u_macro clk ) + USE SIGNAL ;
END NETS
END DESIGN
