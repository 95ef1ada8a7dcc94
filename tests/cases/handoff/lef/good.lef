VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small
  FOREIGN small 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2 7.808 2.024 8 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4 7.808 4.024 8 ;
    END
  END b
  PIN c[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2 0.192 2.024 ;
    END
  END c[0]
  PIN c[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3 0.192 3.024 ;
    END
  END c[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 1.856 10 2.144 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0 5.856 10 6.144 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 8 ;
    LAYER M2 ;
     RECT  0 0 10 8 ;
    LAYER M3 ;
     RECT  0 0 10 8 ;
    LAYER M4 ;
     RECT  0 0 10 8 ;
    LAYER M5 ;
     RECT  0 0 10 8 ;
  END
END small
END LIBRARY
