VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN feed_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 576 + SHAPE STRIPE ( 2000 0 ) ( 2000 10000 )
      NEW M7 576 + SHAPE STRIPE ( 6000 0 ) ( 6000 10000 )
      NEW M6 288 + SHAPE STRIPE ( 0 5000 ) ( 20000 5000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 576 + SHAPE STRIPE ( 4000 0 ) ( 4000 10000 )
      NEW M7 576 + SHAPE STRIPE ( 8000 0 ) ( 8000 10000 ) ;
END SPECIALNETS
END DESIGN
