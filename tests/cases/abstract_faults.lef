# An abstract of tests/cases/abstract_faults.def with five faults: frame_sync moved by one track,
# irq on M5, core_clk missing, a pin that the DEF lacks, and VSS on M8.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO stereo_occ
  FOREIGN stereo_occ 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN frame_sync
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.972 0.084 9.996 ;
    END
  END frame_sync
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.916 9.972 40 9.996 ;
    END
  END irq
  PIN pix_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.916 10.932 40 10.956 ;
    END
  END pix_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  9.2 1 10.8 19 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  29.2 1 30.8 19 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 40 20 ;
  END
END stereo_occ
END LIBRARY
