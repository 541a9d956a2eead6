VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -3000 -20000 ) ( 3000 20000 )
        + LAYER TopMetal1 ( -33000 -20000 ) ( -27000 20000 )
        + FIXED ( 70000 25000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -3000 -20000 ) ( 3000 20000 )
        + FIXED ( 85000 25000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 25200 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 29400 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 99640 25200 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED Metal1 480 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 * ) ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk )
      + ROUTED Metal3 ( 360 25200 ) ( 20000 * ) ;
    - q_out ( PIN q_out )
      + ROUTED Metal2 ( 80000 25200 ) ( 99640 * ) ;
END NETS
END DESIGN
