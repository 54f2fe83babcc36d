# generated-by: router 1.0 source=0123456789ab
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ohp_lane
  FOREIGN ohp_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 66.258 BY 72.36 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.128 72.12 34.152 72.36 ;
    END
  END core_clk
  OBS
    LAYER M1 ;
     RECT  0.000 0.000 66.258 72.360 ;
  END
END ohp_lane
END LIBRARY
