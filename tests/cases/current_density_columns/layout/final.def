VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_density_columns ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
VIAS 1 ;
    - via1_2_1000_440_1_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 20000 10000 )
      NEW Metal2 1000 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 10000 10000 ) via1_2_1000_440_1_2_410_410 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 30000 ) ( 20000 30000 )
      NEW Metal2 1000 + SHAPE STRIPE ( 12000 20000 ) ( 12000 40000 )
      NEW Metal1 0 + SHAPE STRIPE ( 12000 30000 ) via1_2_1000_440_1_2_410_410 ;
END SPECIALNETS
END DESIGN
