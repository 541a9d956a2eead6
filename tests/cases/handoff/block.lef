VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mini
  FOREIGN mini 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 25.1 0.72 25.3 ;
    END
  END clk
  PIN d_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 29.3 0.72 29.5 ;
    END
  END d_in
  PIN q_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  99.28 25.1 100 25.3 ;
    END
  END q_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  37 5 43 45 ;
        RECT  67 5 73 45 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  82 5 88 45 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 50 ;
    LAYER Metal2 ;
     RECT  0 0 100 50 ;
    LAYER Metal3 ;
     RECT  0 0 100 50 ;
    LAYER TopMetal1 ;
     RECT  0 0 100 50 ;
  END
END mini

END LIBRARY
