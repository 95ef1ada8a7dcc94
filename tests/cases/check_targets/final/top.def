VERSION 5.8 ;
DESIGN ddu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 9 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) FS ;
    - u_bank0 ddu_bank + FIXED ( 10000 10000 ) N ;
    - u_bank1 ddu_bank + FIXED ( 35000 10000 ) N ;
    - u_slot_ram.u_macro fakeram7_64x256 + FIXED ( 2000 40000 ) N ;
    - u_patch_ram.u_macro fakeregfile_128x64 + FIXED ( 2000 50000 ) N ;
    - _200_ AO22x1_ASAP7_75t_R + PLACED ( 500 0 ) FS ;
    - hold7 HB1xp67_ASAP7_75t_R + PLACED ( 800 0 ) FS ;
    - patch_hold8 HB1xp67_ASAP7_75t_R + PLACED ( 1100 0 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1400 0 ) FS ;
END COMPONENTS
END DESIGN
