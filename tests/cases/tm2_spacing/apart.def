VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN apart ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 50000 ) ( 150000 50000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 66000 ) ( 150000 66000 ) ;
END SPECIALNETS
END DESIGN
