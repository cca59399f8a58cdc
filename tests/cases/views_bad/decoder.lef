# ============================================================================
# decoder.lef : abstract short of one pin, too low
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO decoder
  FOREIGN decoder 0 0 ;
  CLASS BLOCK ;
  SIZE 12.000 BY 8.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  6 0 6.024 0.07 ;
    END
  END clk
  PIN rd_req_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.592 0.084 2.616 ;
    END
  END rd_req_credit
  PIN vout_sof
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  11.916 2.592 12 2.616 ;
    END
  END vout_sof
  OBS
    LAYER M4 ;
      RECT  0.2 0.2 11.8 7.8 ;
  END
END decoder
END LIBRARY
