VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small
  FOREIGN small 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 0 3.6 10 ;
        RECT  12 0 13.6 10 ;
    END
  END VDD
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.2 0 5.224 0.192 ;
    END
  END clk
  PIN dout[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.1 0.192 4.124 ;
      LAYER M5 ;
        RECT  6.1 0 6.124 0.192 ;
    END
  END dout[0]
  OBS
    LAYER M1 ;
     RECT  0 0 20 4 ;
     RECT  0 6 20 10 ;
    LAYER M2 ;
     RECT  0 0 20 10 ;
  END
END small

END LIBRARY
