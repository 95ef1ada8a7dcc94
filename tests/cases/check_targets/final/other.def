VERSION 5.8 ;
DESIGN ddu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 3 ;
    - u_lane0 ddu_lane + FIXED ( 10000 10000 ) N ;
    - _200_ AO22x1_ASAP7_75t_R + PLACED ( 500 0 ) FS ;
    - hold7 HB1xp67_ASAP7_75t_R + PLACED ( 800 0 ) FS ;
END COMPONENTS
END DESIGN
