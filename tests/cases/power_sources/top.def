VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209600 80000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 400 BY 1 STEP 500 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 400 BY 1 STEP 500 0 ;
VIAS 2 ;
    - via5_6_1420_2000_1_1_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 420 420  ;
    - via6_7_2200_4000_2_1_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 650 570 500 570  + ROWCOL 2 1  ;
END VIAS
COMPONENTS 3 ;
    - u_part0 tpe_part + FIXED ( 20000 10000 ) N ;
    - u_part1 tpe_part + FIXED ( 110000 10000 ) N ;
    - u_buf sg13g2_buf_1 + PLACED ( 5000 3780 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 4800 25000 ) ( 204800 25000 )
      NEW TopMetal2 2000 + SHAPE STRIPE ( 35050 6000 ) ( 200000 6000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 31100 25000 ) via6_7_2200_4000_2_1_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 121100 25000 ) via6_7_2200_4000_2_1_1960_1960
      NEW Metal5 0 + SHAPE STRIPE ( 121100 6000 ) via5_6_1420_2000_1_1_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 7560 ) ( 204800 7560 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 4800 45000 ) ( 204800 45000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 51100 45000 ) via6_7_2200_4000_2_1_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 141100 45000 ) via6_7_2200_4000_2_1_1960_1960
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 3780 ) ( 204800 3780 ) ;
END SPECIALNETS
END DESIGN
