VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zrr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 0 ) ( 20000 6000 ) ( 12000 6000 ) ( 12000 10000 ) ( 0 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 208 STEP 48 LAYER M4 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
COMPONENTS 2 ;
  - u_first SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
  - u_second SDFHx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
END COMPONENTS
PINS 2 ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 300 ) + FIXED ( 1020 0 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 300 ) + FIXED ( 5004 0 ) N ;
END PINS
NETS 3 ;
  - scan_in[0] ( PIN scan_in[0] ) ( u_first SI ) + USE SIGNAL ;
  - chain_0_1 ( u_first QN ) ( u_second SI ) + USE SIGNAL ;
  - scan_out[0] ( PIN scan_out[0] ) ( u_second QN ) + USE SIGNAL ;
END NETS
END DESIGN
