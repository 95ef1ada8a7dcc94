VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 19000 0 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3000 0 ) FS ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 3500 0 ) FS ;
    - u_meta_ram.u_macro fakeram_256x128 + FIXED ( 5000 2000 ) N ;
    - _100_ SDFHx4_ASAP7_75t_R + PLACED ( 500 0 ) FS ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 1500 0 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 1800 0 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 2100 0 ) FS ;
    - input3 HB2xp67_ASAP7_75t_R + PLACED ( 2400 0 ) FS ;
    - tie_lo_4 TIELOx1_ASAP7_75t_R + PLACED ( 2700 0 ) FS ;
    - \hold_q_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 0 ) FS ;
END COMPONENTS
END DESIGN
