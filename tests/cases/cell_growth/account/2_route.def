VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 13 ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 270 ) N ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - r1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - r2$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - u_ram fakeram_256x128 + FIXED ( 30000 30000 ) N ;
    - u_block tiny_block + FIXED ( 20000 0 ) N ;
    - load_slew1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 1000 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 21000 1000 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 2000 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1500 1000 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6000 1000 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 10000 1000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - si + NET si + DIRECTION INPUT + USE SIGNAL ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M3 ( 4000 9000 ) ( * 2000 ) ;
    - clk_b ( clkbuf_0_clk Y ) ( r1$_DFF_P_ CLK ) ( r2$_DFF_P_ CLK ) ( u_ram clk ) + USE CLOCK
      + ROUTED M2 ( 2000 2000 ) ( 30000 * )
      NEW M3 ( 30000 2000 ) ( * 30000 ) ;
    - scan_en ( PIN scan_en ) ( load_slew1 A ) + USE SIGNAL
      + ROUTED M3 ( 3000 9000 ) ( * 1000 ) ;
    - scan_en_b ( load_slew1 Y ) ( r1$_DFF_P_ SE ) ( r2$_DFF_P_ SE ) + USE SIGNAL
      + ROUTED M2 ( 2000 1000 ) ( 8000 * ) M2_M3
      NEW M2 ( 3000 1000 ) RECT ( -50 -10 50 10 ) ;
    - si ( PIN si ) ( r1$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M3 ( 2000 9000 ) ( * 0 ) ;
    - a ( PIN a ) ( _2_ A ) + USE SIGNAL
      + ROUTED M3 ( 1000 9000 ) ( * 0 ) ;
    - _1_ ( _2_ Y ) ( hold3 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 0 ) ( 1500 * ) ( * 1000 ) ;
    - n_h3 ( hold3 Y ) ( r1$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 1500 1000 ) ( 2000 * ) ;
    - q1 ( r1$_DFF_P_ QN ) ( rebuffer2 A ) ( hold4 A ) + USE SIGNAL
      + ROUTED M2 ( 2000 500 ) ( 21000 * ) ;
    - q1_b ( rebuffer2 Y ) ( r2$_DFF_P_ D ) ( u_block din )
      + USE SIGNAL
      + ROUTED M2 ( 8000 1000 ) ( 21000 * )
      NEW M3 ( 21000 1000 ) ( * 4000 ) ;
    - n_h4 ( hold4 Y ) ( r2$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 6000 1000 ) ( 8000 * ) ;
    - y ( r2$_DFF_P_ QN ) ( PIN y ) ( hold5 A ) + USE SIGNAL
      + ROUTED M2 ( 8000 0 ) ( 10000 * ) ;
    - n_h5 ( hold5 Y ) ( u_ram ce_in ) + USE SIGNAL
      + ROUTED M3 ( 10000 1000 ) ( * 30000 ) ;
END NETS
END DESIGN
