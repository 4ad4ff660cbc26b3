VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 140 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 0 1080 ) N ;
    - chain0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1500 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 4500 1080 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_SL + PLACED ( 7500 1080 ) N ;
    - chain2_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - chain2_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 10500 1080 ) N ;
    - hold4 BUFx2_ASAP7_75t_SL + PLACED ( 12000 1080 ) N ;
    - chain3_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 13500 1080 ) N ;
    - chain3_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 15000 1080 ) N ;
    - hold5 BUFx2_ASAP7_75t_SL + PLACED ( 16500 1080 ) N ;
    - chain4_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
    - chain4_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 19500 1080 ) N ;
    - hold6 BUFx2_ASAP7_75t_SL + PLACED ( 21000 1080 ) N ;
    - chain5_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 22500 1080 ) N ;
    - chain5_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 24000 1080 ) N ;
    - hold7 BUFx2_ASAP7_75t_SL + PLACED ( 25500 1080 ) N ;
    - chain6_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 27000 1080 ) N ;
    - chain6_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 28500 1080 ) N ;
    - hold8 BUFx2_ASAP7_75t_SL + PLACED ( 30000 1080 ) N ;
    - chain7_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 31500 1080 ) N ;
    - chain7_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 33000 1080 ) N ;
    - TAP_TAPCELL_ROW_0 TAPCELL_ASAP7_75t_L + PLACED ( 34500 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 36000 1080 ) N ;
END COMPONENTS
PINS 16 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 1000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 2000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 2000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 3000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 3000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 4000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 4000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 5000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 5000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 6000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 6000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 7000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 7000 ) N ;
END PINS
NETS 31 ;
    - scan_in[0] ( PIN scan_in[0] ) ( hold1 A ) ;
    - net_0_0 ( hold1 Y ) ( chain0_flop0 SI ) ;
    - scan_out[0] ( chain0_flop0 QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( hold2 A ) ;
    - net_1_0 ( hold2 Y ) ( chain1_flop0 SI ) ;
    - net_1_1 ( chain1_flop0 QN ) ( chain1_flop1 SI ) ;
    - scan_out[1] ( chain1_flop1 QN ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( hold3 A ) ;
    - net_2_0 ( hold3 Y ) ( chain2_flop0 SI ) ;
    - net_2_1 ( chain2_flop0 QN ) ( chain2_flop1 SI ) ;
    - scan_out[2] ( chain2_flop1 QN ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( hold4 A ) ;
    - net_3_0 ( hold4 Y ) ( chain3_flop0 SI ) ;
    - net_3_1 ( chain3_flop0 QN ) ( chain3_flop1 SI ) ;
    - scan_out[3] ( chain3_flop1 QN ) ( PIN scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( hold5 A ) ;
    - net_4_0 ( hold5 Y ) ( chain4_flop0 SI ) ;
    - net_4_1 ( chain4_flop0 QN ) ( chain4_flop1 SI ) ;
    - scan_out[4] ( chain4_flop1 QN ) ( PIN scan_out[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( hold6 A ) ;
    - net_5_0 ( hold6 Y ) ( chain5_flop0 SI ) ;
    - net_5_1 ( chain5_flop0 QN ) ( chain5_flop1 SI ) ;
    - scan_out[5] ( chain5_flop1 QN ) ( PIN scan_out[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( hold7 A ) ;
    - net_6_0 ( hold7 Y ) ( chain6_flop0 SI ) ;
    - net_6_1 ( chain6_flop0 QN ) ( chain6_flop1 SI ) ;
    - scan_out[6] ( chain6_flop1 QN ) ( PIN scan_out[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( hold8 A ) ;
    - net_7_0 ( hold8 Y ) ( chain7_flop0 SI ) ;
    - net_7_1 ( chain7_flop0 QN ) ( chain7_flop1 SI ) ;
    - scan_out[7] ( chain7_flop1 QN ) ( PIN scan_out[7] ) ;
END NETS
END DESIGN
