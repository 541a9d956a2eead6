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
  SIZE 100 BY 50 ;
  SYMMETRY X Y ;
  PIN cfg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 17.06 0.72 17.26 ;
    END
  END cfg_req
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT  0 25.06 0.72 25.26 ;
    END
  END clk
  PIN cfg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 32.06 0.72 32.26 ;
    END
  END cfg_ack
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 21.06 100 21.26 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 25.06 100 25.26 ;
    END
  END m_axis_tvalid
  PIN lane_s_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  17.84 0 18.04 0.72 ;
    END
  END lane_s_data[0]
  PIN lane_n_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  17.84 49.28 18.04 50 ;
    END
  END lane_n_data[0]
  PIN lane_s_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  21.84 0 22.04 0.72 ;
    END
  END lane_s_data[1]
  PIN lane_n_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  21.84 49.28 22.04 50 ;
    END
  END lane_n_data[1]
  PIN lane_s_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  25.84 0 26.04 0.72 ;
    END
  END lane_s_valid[0]
  PIN lane_n_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  25.84 49.28 26.04 50 ;
    END
  END lane_n_valid[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  40 5 46 45 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  60 5 66 45 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 50 ;
    LAYER Metal2 ;
     RECT  0 0 100 50 ;
    LAYER Metal3 ;
     RECT  0 0 100 50 ;
    LAYER Metal4 ;
     RECT  0 0 100 50 ;
    LAYER TopMetal1 ;
     RECT  0 0 100 50 ;
  END
END strip

END LIBRARY
