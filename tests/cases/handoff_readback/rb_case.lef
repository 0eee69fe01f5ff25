# =============================================================================
# rb_case.lef  Abstract of the read-back test's small block
# =============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rb_case
  FOREIGN rb_case 0 0 ;
  CLASS BLOCK ;
  SIZE 20.16 BY 18.9 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 5.0 0.72 5.2 ;
    END
  END clk
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  4.7 0 4.9 0.72 ;
    END
  END din[0]
  PIN din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  6.62 0 6.82 0.72 ;
    END
  END din[1]
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  10.46 18.18 10.66 18.9 ;
    END
  END dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  1.0 12.0 19.16 16.0 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  1.0 3.0 19.16 7.0 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  1.0 1.0 19.16 17.9 ;
  END
END rb_case

END LIBRARY
