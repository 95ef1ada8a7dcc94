VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
COMPONENTS 1 ;
    - repeater BUFx2_ASAP7_75t_R + PLACED ( 4000 4000 ) N ;
END COMPONENTS
PINS 6 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 2012 7904 ) N ;
    - b + NET b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 4012 7904 ) N ;
    - c[0] + NET c[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 2012 ) N ;
    - c[1] + NET c[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 3012 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -5000 -144 ) ( 5000 144 )
        + FIXED ( 5000 2000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -5000 -144 ) ( 5000 144 )
        + FIXED ( 5000 6000 ) N ;
END PINS
END DESIGN
