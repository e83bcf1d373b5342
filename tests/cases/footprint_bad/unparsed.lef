VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO svr_lane
  FOREIGN svr_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 4.32 BY 2.16 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  4.288 1.692 4.32 1.98 ;
        RECT  0 1.692 4.32 1.98 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  4.288 1.308 4.32 1.596 ;
        RECT  0 1.308 4.32 1.596 ;
    END
  END VSS
  PIN clk_core
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1 ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.16 2.076 2.184 2.16 ;
    END
  END clk_core
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  4.236 1.032 4.32 1.056 ;
    END
  END dec_valid
  PIN sample_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.032 0.084 1.056 ;
    END
  END sample_data[0]
  OBS
    LAYER M1 ;
     RECT  0 0 4.32 2.16 ;
    LAYER M2 ;
     RECT  0 0 4.32 2.16 ;
    LAYER M3 ;
     RECT  0 0 2.16 2.16 ;
     RECT  2.16 0 4.32 2.16 ;
  END
END svr_lane
END LIBRARY
