VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gcr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 125000 250000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 206000 N DO 2200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_head0.u_macro fakeram_256x64 + FIXED ( 1080 206640 ) N ;
    - u_link_h0_w0.u_macro fakeram_256x64 + FIXED ( 1080 170000 ) FN ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 60000 1080 ) FS ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 62000 1080 ) FS ;
    - third SDFHx1_ASAP7_75t_L + PLACED ( 64000 1350 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 124904 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 30000 ) N ;
    - src_valid + NET src_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 50000 96 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
    - chain_1 ( first QN ) ( second SI ) ;
    - chain_2 ( second QN ) ( third D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( third QN ) ;
END NETS
END DESIGN
