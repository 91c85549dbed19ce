# ----------------------------------------------------------------------------
# rmm.lef : abstract with a signal pin short of the outline
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rmm
  CLASS BLOCK ;
  SIZE 308.016 BY 205.2 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.224 0 4.248 0.6 ;
    END
  END clk
  PIN s_det_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  1.000 100.008 1.084 100.032 ;
    END
  END s_det_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  8.64 2.151 10.24 203.56 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  5.44 2.151 7.04 203.049 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 308.016 205.2 ;
  END
END rmm
END LIBRARY
