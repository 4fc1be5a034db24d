VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lin_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
- scan_flop SDFHx1_ASAP7_75t_L + PLACED ( 5400 1080 ) FS ;
- stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 108 270 ) N ;
END COMPONENTS
PINS 3 ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 3012 10704 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -96 ) ( 12 96 ) + PLACED ( 4012 96 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -16 -96 ) ( 16 96 ) + PLACED ( 5016 10704 ) N ;
END PINS
NETS 3 ;
- scan_en ( PIN scan_en ) ( scan_flop SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ( scan_flop QN ) ;
END NETS
END DESIGN
