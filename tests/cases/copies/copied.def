VERSION 5.8 ;
DESIGN copies_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 3300 + SHAPE STRIPE ( 0 1000 ) ( 50000 1000 )
      NEW Metal5 3300 + SHAPE STRIPE ( 0 9000 ) ( 50000 * )
      NEW Metal5 3300 + SHAPE STRIPE ( 0 9000 ) ( 40000 9000 )
      NEW Metal5 0 + SHAPE STRIPE ( 1000 1000 ) topvia1_2x11
      NEW Metal5 0 + SHAPE STRIPE ( 2000 1000 ) topvia1_2x11
      NEW Metal5 3300 + SHAPE STRIPE ( 50000 9000 ) ( 0 9000 )
      NEW Metal5 0 + SHAPE STRIPE ( 1000 1000 ) topvia1_2x11 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 3300 + SHAPE STRIPE ( 0 5000 ) ( 50000 5000 )
      NEW Metal2 ( 1000 5000 ) RECT ( -100 45 100 565 ) ;
END SPECIALNETS
END DESIGN
