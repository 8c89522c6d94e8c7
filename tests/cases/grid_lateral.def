VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_lateral ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 60000 ) ;

VIAS 5 ;
    - via1_2_10000_440_1_4_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 4  ;
    - via2_3_10000_440_1_4_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 4  ;
    - via3_4_10000_440_1_4_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 4  ;
    - via4_5_10000_440_1_4_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 4  ;
    - via5_6_10000_440_1_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 3530 420  + ROWCOL 1 4  ;
END VIAS

COMPONENTS 2 ;
    - local sg13g2_inv_1 + PLACED ( 69280 10000 ) N ;
    - sink sg13g2_inv_1 + PLACED ( 129280 40000 ) N ;
END COMPONENTS

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 20000 0 ) ( 20000 60000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 120000 0 ) ( 120000 60000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 13780 ) ( 150000 13780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 110000 43780 ) ( 150000 43780 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 13780 ) via1_2_10000_440_1_4_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 20000 13780 ) via2_3_10000_440_1_4_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 20000 13780 ) via3_4_10000_440_1_4_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 20000 13780 ) via4_5_10000_440_1_4_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 20000 13780 ) via5_6_10000_440_1_4_840_840
      NEW Metal1 0 + SHAPE STRIPE ( 120000 13780 ) via1_2_10000_440_1_4_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 120000 13780 ) via2_3_10000_440_1_4_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 120000 13780 ) via3_4_10000_440_1_4_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 120000 13780 ) via4_5_10000_440_1_4_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 120000 13780 ) via5_6_10000_440_1_4_840_840
      NEW Metal1 0 + SHAPE STRIPE ( 120000 43780 ) via1_2_10000_440_1_4_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 120000 43780 ) via2_3_10000_440_1_4_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 120000 43780 ) via3_4_10000_440_1_4_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 120000 43780 ) via4_5_10000_440_1_4_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 120000 43780 ) via5_6_10000_440_1_4_840_840 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 40000 0 ) ( 40000 60000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 140000 0 ) ( 140000 60000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 10000 ) ( 150000 10000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 110000 40000 ) ( 150000 40000 )
      NEW Metal1 0 + SHAPE STRIPE ( 40000 10000 ) via1_2_10000_440_1_4_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 40000 10000 ) via2_3_10000_440_1_4_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 40000 10000 ) via3_4_10000_440_1_4_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 40000 10000 ) via4_5_10000_440_1_4_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 40000 10000 ) via5_6_10000_440_1_4_840_840
      NEW Metal1 0 + SHAPE STRIPE ( 140000 10000 ) via1_2_10000_440_1_4_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 140000 10000 ) via2_3_10000_440_1_4_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 140000 10000 ) via3_4_10000_440_1_4_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 140000 10000 ) via4_5_10000_440_1_4_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 140000 10000 ) via5_6_10000_440_1_4_840_840
      NEW Metal1 0 + SHAPE STRIPE ( 140000 40000 ) via1_2_10000_440_1_4_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 140000 40000 ) via2_3_10000_440_1_4_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 140000 40000 ) via3_4_10000_440_1_4_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 140000 40000 ) via4_5_10000_440_1_4_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 140000 40000 ) via5_6_10000_440_1_4_840_840 ;
END SPECIALNETS

END DESIGN
