VERSION 5.8 ;
DESIGN ddu_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_bank0 ddu_bank + FIXED ( 0 0 ) N ;
    - u_bank1 ddu_bank + FIXED ( 92016 0 ) N ;
    - u_bank2 ddu_bank + FIXED ( 184032 0 ) N ;
    - u_bank3 ddu_bank + FIXED ( 276048 0 ) N ;
END COMPONENTS
END DESIGN
