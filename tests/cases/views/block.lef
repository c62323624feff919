VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO view_block
  FOREIGN view_block 0 0 ;
  CLASS BLOCK ;
  SIZE 30 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT  5.02 0 5.22 1 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  7.90 0 8.10 1 ;
    END
  END rst_n
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10.78 0 10.98 1 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  13.66 0 13.86 1 ;
    END
  END d[1]
  PIN q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  16.54 0 16.74 1 ;
    END
  END q[0]
  PIN q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  19.42 0 19.62 1 ;
    END
  END q[1]
  OBS
    LAYER Metal1 ;
     RECT  2.000 2.000 28.000 18.000 ;
    LAYER Metal2 ;
     RECT  2.000 2.000 28.000 18.000 ;
  END
END view_block
END LIBRARY
