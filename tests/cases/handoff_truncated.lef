# abstract of tcf_chip cut off inside a pin, which the hand-off read-back must reject
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tcf_chip
  FOREIGN tcf_chip 0 0 ;
  CLASS BLOCK ;
  SIZE 4435 BY 1319.22 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2183 1179 2253 1249 ;
    END
  END core_clk
  PIN io_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
