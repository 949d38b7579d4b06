# Power grid whose VSS straps stop at M8, so VSS has no M9 strap to feed
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mazurka_ofd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 80000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 2800 2000 ) ( 2800 78000 )
      NEW M9 1600 + SHAPE STRIPE ( 13600 2000 ) ( 13600 78000 )
      NEW M9 1600 + SHAPE STRIPE ( 24400 2000 ) ( 24400 78000 )
      NEW M9 1600 + SHAPE STRIPE ( 35200 2000 ) ( 35200 78000 )
      NEW M9 1600 + SHAPE STRIPE ( 46000 2000 ) ( 46000 78000 )
      NEW M9 1600 + SHAPE STRIPE ( 56800 2000 ) ( 56800 78000 )
      NEW M9 1600 + SHAPE STRIPE ( 67600 2000 ) ( 67600 78000 )
      NEW M9 1600 + SHAPE STRIPE ( 78400 2000 ) ( 78400 78000 )
      NEW M9 1600 + SHAPE STRIPE ( 89200 2000 ) ( 89200 78000 )
      NEW M9 1600 + SHAPE STRIPE ( 100000 2000 ) ( 100000 78000 )
      NEW M9 1600 + SHAPE STRIPE ( 110800 2000 ) ( 110800 78000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 2000 6000 ) ( 118000 6000 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 16800 ) ( 118000 16800 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 27600 ) ( 118000 27600 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 38400 ) ( 118000 38400 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 49200 ) ( 118000 49200 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 60000 ) ( 118000 60000 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 70800 ) ( 118000 70800 ) ;
END SPECIALNETS
END DESIGN
