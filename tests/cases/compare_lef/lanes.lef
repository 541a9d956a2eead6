VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO strip
  FOREIGN strip 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 120 BY 60 ;
  SYMMETRY X Y ;
  PIN cfg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 22.1 0.72 22.3 ;
    END
  END cfg_req
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT  0 30.1 0.72 30.3 ;
    END
  END clk
  PIN cfg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 38.1 0.72 38.3 ;
    END
  END cfg_ack
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  119.28 26.1 120 26.3 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  119.28 30.1 120 30.3 ;
    END
  END m_axis_tvalid
  PIN lane_s_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  20.24 0 20.44 0.72 ;
    END
  END lane_s_data[0]
  PIN lane_n_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  20.24 59.28 20.44 60 ;
    END
  END lane_n_data[0]
  PIN lane_s_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  24.24 0 24.44 0.72 ;
    END
  END lane_s_data[1]
  PIN lane_n_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  24.24 59.28 24.44 60 ;
    END
  END lane_n_data[1]
  PIN lane_s_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  28.24 0 28.44 0.72 ;
    END
  END lane_s_valid[0]
  PIN lane_n_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  28.24 59.28 28.44 60 ;
    END
  END lane_n_valid[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  40 5 46 55 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  80 5 86 55 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  60 5 66 55 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  100 5 106 55 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 120 60 ;
    LAYER Metal2 ;
     RECT  0 0 120 60 ;
    LAYER Metal3 ;
     RECT  0 0 120 60 ;
    LAYER Metal4 ;
     RECT  0 0 120 60 ;
    LAYER TopMetal1 ;
     RECT  0 0 120 60 ;
  END
END strip

END LIBRARY
