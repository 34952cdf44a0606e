VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbc_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 3600 + SHAPE STRIPE ( 2000 0 ) ( 2000 60000 )
      NEW M9 3600 + SHAPE STRIPE ( 42000 0 ) ( 42000 60000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 3600 + SHAPE STRIPE ( 22000 0 ) ( 22000 60000 )
      NEW M9 3600 + SHAPE STRIPE ( 42000 0 ) ( 42000 60000 ) ;
END SPECIALNETS
END DESIGN
