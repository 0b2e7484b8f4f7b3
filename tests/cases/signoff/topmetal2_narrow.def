VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 20000 ) ( 400000 20000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 120000 ) ( 400000 120000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 0 29000 ) ( 400000 29000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 126000 ) ( 400000 126000 ) ;
END SPECIALNETS
END DESIGN
