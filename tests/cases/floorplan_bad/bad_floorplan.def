VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zrr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1111 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 2083 STEP 48 LAYER M4 ;
TRACKS X 16 DO 937 STEP 64 LAYER M7 ;
COMPONENTS 3 ;
  - u_root/u_macro fakeram_256x64 + FIXED ( 3000 20010 ) W ;
  - u_bank/u_macro fakeram_256x64 + FIXED ( 30000 30000 ) N ;
  - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 100 0 ) N ;
END COMPONENTS
PINS 2 ;
  - hit_tdata[0] + NET hit_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 300 ) + FIXED ( 20000 0 ) N ;
  - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M8 ( -20 0 ) ( 20 300 ) + FIXED ( 0 5000 ) E ;
END PINS
SPECIALNETS 1 ;
  - VDD ( * VDD ) + USE POWER
    + ROUTED M7 32 + SHAPE STRIPE ( 208 1000 ) ( 208 90000 ) ;
END SPECIALNETS
NETS 2 ;
  - hit_tdata[0] ( PIN hit_tdata[0] ) ( u_flop QN ) + USE SIGNAL ;
  - cmd_valid ( PIN cmd_valid ) ( u_flop D ) + USE SIGNAL
    + ROUTED M8 ( 0 5000 ) ( 20000 * ) ;
END NETS
END DESIGN
