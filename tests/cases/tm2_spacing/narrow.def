VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN narrow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 50000 ) ( 150000 50000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 30000 59000 ) ( 130000 59000 ) ;
END SPECIALNETS
END DESIGN
