VERSION 5.8 ;
DESIGN ddu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) FS ;
    - _100_ SDFHx4_ASAP7_75t_R + PLACED ( 500 0 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 1800 0 ) FS ;
