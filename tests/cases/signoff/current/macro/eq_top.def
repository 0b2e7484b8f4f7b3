VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 1 ;
    - u_bank CASE_MACRO + FIXED ( 10000 20000 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD! ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 55000 ) ( 100000 55000 ) ;
END SPECIALNETS
END DESIGN
