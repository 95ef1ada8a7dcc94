VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 8 ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - r1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - r2$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - u_ram fakeram_256x128 + FIXED ( 30000 30000 ) N ;
    - u_block tiny_block + FIXED ( 20000 0 ) N ;
    - load_slew1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 1000 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 12000 1000 ) N ;
END COMPONENTS
END DESIGN
