# ============================================================================
# tiny_partition.lef
# Abstract of a 10 x 5 um partition for the channel case
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tiny_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 5 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.988 4.712 5.012 5 ;
    END
  END clk
END tiny_port

END LIBRARY
