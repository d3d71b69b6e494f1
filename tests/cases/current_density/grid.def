VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 2 ;
    - via4_2x2 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 50 50 50 50  + ROWCOL 2 2  ;
    - via6_7_2x2 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 500 500 500 500  + ROWCOL 2 2  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
      NEW Metal4 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW Metal4 0 + SHAPE STRIPE ( 50000 50000 ) via4_2x2
      NEW TopMetal1 8000 + SHAPE STRIPE ( 20000 0 ) ( 20000 100000 )
      NEW TopMetal2 8000 + SHAPE STRIPE ( 0 80000 ) ( 100000 80000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 20000 80000 ) via6_7_2x2 ;
END SPECIALNETS
END DESIGN
