VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN merge_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 30240 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 240 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_flop DFFHQNV2Xx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_regfile fakeregfile_64x64 + FIXED ( 2160 1620 ) N ;
END COMPONENTS
PINS 2 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 1116 ) E ;
    - out_q + NET out_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 12960 1116 ) W ;
END PINS
NETS 2 ;
    - in_a ( PIN in_a ) ( u_inv A ) + USE SIGNAL
      + ROUTED M4 ( 0 1116 ) ( 1125 * ) VIA34
      NEW M3 ( 1125 1116 ) ( * 135 ) ;
    - out_q ( PIN out_q ) ( u_flop QN0 ) + USE SIGNAL
      + ROUTED M4 ( 2889 1116 ) ( 12960 * )
      NEW M4 ( 2889 1116 ) VIA34 ;
END NETS
END DESIGN
