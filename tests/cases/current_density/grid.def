VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460000 1860000 ) ;
VIAS 2 ;
    - via4_5_case + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 4  ;
    - via5_6_case + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 100 100  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -5000 -820 ) ( 5000 820 )
        + FIXED ( 20000 99180 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -5000 -820 ) ( 5000 820 )
        + FIXED ( 80000 99180 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 20000 0 ) ( 20000 100000 )
      NEW Metal5 4000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW Metal4 2000 + SHAPE STRIPE ( 60000 0 ) ( 60000 100000 )
      NEW Metal5 0 + SHAPE STRIPE ( 20000 50000 ) via5_6_case
      NEW Metal5 0 + SHAPE STRIPE ( 23500 50000 ) via5_6_case
      NEW Metal4 0 + SHAPE STRIPE ( 60000 50000 ) via4_5_case
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 430000 1855980 ) ( 450000 1855980 )
      NEW Metal1 260 ( 439375 1855890 ) ( 439375 1856735 )
      NEW Metal1 260 ( 439140 1855220 ) ( 439140 1856070 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 80000 0 ) ( 80000 100000 )
      NEW Metal5 4000 + SHAPE STRIPE ( 0 30000 ) ( 100000 30000 )
      NEW Metal4 2000 + SHAPE STRIPE ( 40000 0 ) ( 40000 100000 )
      NEW Metal5 0 + SHAPE STRIPE ( 80000 30000 ) via5_6_case
      NEW Metal4 0 + SHAPE STRIPE ( 40000 30000 ) via4_5_case ;
END SPECIALNETS
END DESIGN
