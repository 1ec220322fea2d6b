VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO cme_engine
  CLASS BLOCK ;
  FOREIGN cme_engine 0 0 ;
  ORIGIN 0 0 ;
  SIZE 166.32 BY 166.32 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 19.988 0.084 20.012 ;
    END
  END core_clk
  PIN cs0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 166.236 79.988 166.32 80.012 ;
    END
  END cs0_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M8 ;
        RECT 79.958 166.266 80.042 166.29 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0 11.145 166.32 11.265 ;
      LAYER M9 ;
        RECT 9.488 0 11.088 166.32 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0 16.815 166.32 16.935 ;
      LAYER M9 ;
        RECT 14.864 0 16.464 166.32 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 166.32 166.32 ;
    LAYER M2 ;
      RECT 0 0 166.32 166.32 ;
    LAYER M3 ;
      RECT 0 0 166.32 166.32 ;
    LAYER M4 ;
      RECT 0 0 166.32 166.32 ;
    LAYER M5 ;
      RECT 0 0 166.32 166.32 ;
    LAYER M6 ;
      RECT 0 0 166.32 166.32 ;
    LAYER M7 ;
      RECT 0 0 166.32 166.32 ;
    LAYER M8 ;
      RECT 0 0 166.32 166.32 ;
    LAYER M9 ;
      RECT 0 0 166.32 166.32 ;
  END
END cme_engine

END LIBRARY
