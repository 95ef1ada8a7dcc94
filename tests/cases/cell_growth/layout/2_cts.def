VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - _2_ INVx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - r_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 0 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
