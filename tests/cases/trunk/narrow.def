# A trunk net with 20 um at the default width away from any pin: fails
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
NONDEFAULTRULES 1 ;
  - clock_trunk
    + LAYER Metal1 WIDTH 160 SPACING 180
    + LAYER Metal2 WIDTH 400 SPACING 420
    + LAYER Metal3 WIDTH 400 SPACING 420
    + LAYER Metal4 WIDTH 400 SPACING 420
    + LAYER Metal5 WIDTH 400 SPACING 420
    + LAYER TopMetal1 WIDTH 1640 SPACING 1640
    + LAYER TopMetal2 WIDTH 2000 SPACING 2000 ;
END NONDEFAULTRULES
COMPONENTS 2 ;
  - u1 sg13g2_buf_16 + PLACED ( 10080 3780 ) N ;
  - u2 sg13g2_buf_16 + PLACED ( 80160 3780 ) N ;
END COMPONENTS
NETS 1 ;
  - n1 ( u1 X ) ( u2 A ) + NONDEFAULTRULE clock_trunk
    + ROUTED Metal3 ( 20000 9660 ) ( 40000 9660 )
      NEW Metal3 TAPER ( 40000 9660 ) ( 60000 9660 )
      NEW Metal3 ( 60000 9660 ) ( 80000 9660 ) ;
END NETS
END DESIGN
