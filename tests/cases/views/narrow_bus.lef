VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO slx_top
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5 0.192 5.024 ;
    END
  END clk_core
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4 0.192 4.024 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3 0.192 3.024 ;
    END
  END data[1]
  PIN data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2 0.192 2.024 ;
    END
  END data[2]
  PIN ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.808 5 10 5.024 ;
    END
  END ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 2 0 2.5 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 6 0 6.5 10 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT 0 0 10 10 ;
    LAYER M2 ;
     RECT 0 0 10 10 ;
    LAYER M3 ;
     RECT 0 0 10 10 ;
    LAYER M4 ;
     RECT 0 0 10 10 ;
    LAYER M5 ;
     RECT 0 0 10 10 ;
    LAYER M6 ;
     RECT 0 0 10 10 ;
    LAYER M7 ;
     RECT 0 0 10 10 ;
  END
END slx_top

END LIBRARY
