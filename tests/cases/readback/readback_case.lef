# ============================================================================
# readback_case.lef : small block abstract for the views readback test
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO readback_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN readback_case 0 0 ;
  SIZE 2.16 BY 2.16 ;
  PIN clock
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.360 0.144 0.432 ;
    END
  END clock
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.720 0.144 0.792 ;
    END
  END data_in
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.080 0.144 1.152 ;
    END
  END scan_enable
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.440 0.144 1.512 ;
    END
  END scan_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.016 1.080 2.160 1.152 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.900 0.000 0.972 2.160 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 1.260 0.000 1.332 2.160 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 2.160 2.160 ;
    LAYER M2 ;
      RECT 0.000 0.000 2.160 2.160 ;
    LAYER M3 ;
      RECT 0.000 0.000 2.160 2.160 ;
  END
END readback_case

END LIBRARY
