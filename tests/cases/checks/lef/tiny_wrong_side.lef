VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rre
  FOREIGN rre 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.984 7.488 5.016 8 ;
    END
  END clk
  PIN in_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.988 0.084 5.012 ;
    END
  END in_credit
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  2.988 0 3.012 0.084 ;
    END
  END in_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  7.2 1 8.8 7 ;
        RECT  1.8 1 3.4 7 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  4.5 1 6.1 7 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 8 ;
    LAYER M2 ;
     RECT  0 0 10 8 ;
    LAYER M3 ;
     RECT  0 0 10 8 ;
    LAYER M4 ;
     RECT  0 0 10 8 ;
    LAYER M5 ;
     RECT  0 0 10 8 ;
    LAYER M6 ;
     RECT  0 0 10 8 ;
    LAYER M7 ;
     RECT  0 0 10 8 ;
    LAYER M8 ;
     RECT  0 0 10 8 ;
    LAYER M9 ;
     RECT  0 0 10 8 ;
  END
END rre
END LIBRARY
