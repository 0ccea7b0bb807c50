VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rbf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

COMPONENTS 16 ;
    - u_even0.u_sram.u_macro fakeram_256x64 + FIXED ( 0 2000 ) FN ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) FS ;
    - u_lane0.word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - u_lane0.word\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
    - u_lane0._101_ NAND2x1_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - u_lane0._102_ INVx3_ASAP7_75t_R + PLACED ( 3564 0 ) N ;
    - u_lane0._103_ AO21x1_ASAP7_75t_L + PLACED ( 3888 0 ) N ;
    - u_lane0._104_ BUFx2_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
    - u_lane0._105_ XOR2x1_ASAP7_75t_L + PLACED ( 3780 270 ) FS ;
    - u_lane0._106_ NOR2x1_ASAP7_75t_R
      + PLACED ( 4428 270 ) FS ;
    - u_lane0._107_ INVx1_ASAP7_75t_L + PLACED ( 4752 0 ) N ;
    - hold_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 5076 0 ) N ;
    - FILLER_0_12 FILLER_ASAP7_75t_R + PLACED ( 5616 0 ) N ;
    - FILLER_0_13 FILLER_ASAP7_75t_R + PLACED ( 5400 270 ) FS ;
    - FILLER_1_12 FILLERxp5_ASAP7_75t_R + PLACED ( 5400 270 ) FS ;
END COMPONENTS

END DESIGN
