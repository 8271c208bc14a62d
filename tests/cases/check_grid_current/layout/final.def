# deliberate test bug: the Metal5 strap and the TopVia1 array of VDD carry more than their limits,
# VDD has a node on a layer that the technology lacks, and the VSS file has no current column
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_4000_2000_1_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 790 530 420 + ROWCOL 1 4 ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 50000 ) ( 90000 50000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 90000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 50000 ) via5_6_4000_2000_1_4_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 20000 ) ( 90000 20000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 60000 ) ( 90000 60000 ) ;
END SPECIALNETS
END DESIGN
