VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mini
  FOREIGN mini 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 50 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 25.1 0.72 25.3 ;
    END
  END clk
  PIN d_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 4.605000 LAYER Metal4 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  12.24 0 12.44 0.72 ;
    END
  END d_in[0]
  PIN d_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  12.24 49.28 12.44 50 ;
    END
  END d_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  37 5 43 45 ;
    END
    PORT
      LAYER TopMetal1 ;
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
     RECT  0.72 0 99.28 50 ;
    LAYER TopMetal1 ;
     RECT  0 0 100 50 ;
  END
END mini

END LIBRARY
