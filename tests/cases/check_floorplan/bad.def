VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 50000 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_key0.u_macro fakeram_256x128 + FIXED ( 10000 5000 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 2000 95000 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 27500 50000 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 34000 95000 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 36000 95000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 9 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 5000 99904 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 5500 99904 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 6000 99904 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 6500 99904 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 7000 96 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 7500 99904 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 8000 99904 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -96 ) ( 16 96 )
        + FIXED ( 8500 99904 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -19000 -144 ) ( 19000 144 )
        + FIXED ( 20000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M7 288 + SHAPE STRIPE ( 1000 50000 ) ( 39000 50000 )
      + USE POWER ;
END SPECIALNETS
NETS 11 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_0_1 ( flop_0 QN ) ( flop_1 SI ) + USE SIGNAL ;
    - chain_0_2 ( flop_1 QN ) ( flop_2 SI ) + USE SIGNAL ;
    - scan_out[0] ( flop_2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_3 SI ) + USE SIGNAL ;
    - scan_out[1] ( flop_3 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_4 SI ) + USE SIGNAL ;
    - scan_out[2] ( flop_4 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_5 SI ) + USE SIGNAL ;
    - scan_out[3] ( flop_5 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - spare ( flop_6 QN ) + USE SIGNAL ;
END NETS
END DESIGN
