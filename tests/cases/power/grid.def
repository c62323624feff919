# A two-net supply grid for the power check's self-test: a Metal1 rail and
# a Metal2 strap of each net, joined by a one-cut Via1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
VIAS 1 ;
  - via1_one
    + RECT Metal1 ( -250 -220 ) ( 250 220 )
    + RECT Via1 ( -95 -95 ) ( 95 95 )
    + RECT Metal2 ( -250 -250 ) ( 250 250 ) ;
END VIAS
SPECIALNETS 2 ;
  - VDD + USE POWER
    + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 5000 ) ( 40000 5000 )
    NEW Metal2 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
    NEW Metal1 0 ( 10000 5000 ) via1_one ;
  - VSS + USE GROUND
    + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 15000 ) ( 40000 15000 )
    NEW Metal2 2000 + SHAPE STRIPE ( 30000 0 ) ( 30000 20000 )
    NEW Metal1 0 ( 30000 15000 ) via1_one ;
END SPECIALNETS
END DESIGN
