VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rbf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 65000 240000 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 1203 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 239730 FS DO 1203 BY 1 STEP 54 0 ;

COMPONENTS 7 ;
    - u_even0.u_sram.u_macro fakeram_256x64 + FIXED ( 0 158000 ) FN ;
    - u_odd0.u_sram.u_macro fakeram_256x64 + FIXED ( 0 116000 ) N ;
    - u_even1.u_sram.u_macro fakeram_256x64 + FIXED ( 48242 158000 ) N ;
    - u_odd1.u_sram.u_macro fakeram_256x64 + FIXED ( 48242 116000 ) N ;
    - u_coef.u_coef0.u_macro fakeram_32x46 + FIXED ( 26400 100000 ) FN ;
    - chain_first SDFHx1_ASAP7_75t_L + PLACED ( 30000 20000 ) N ;
    - chain_second SDFHx1_ASAP7_75t_L + PLACED ( 33000 20000 ) N ;
END COMPONENTS
PINS 14 ;
    - lane_valid[0] + NET lane_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 2000 240000 ) S ;
    - lane_data[0] + NET lane_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 3000 240000 ) S ;
    - lane_valid[1] + NET lane_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 14000 240000 ) S ;
    - lane_data[10] + NET lane_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 15000 240000 ) S ;
    - lane_valid[2] + NET lane_valid[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 8000 240000 ) S ;
    - lane_data[20] + NET lane_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 9000 240000 ) S ;
    - lane_valid[3] + NET lane_valid[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 26000 0 ) N ;
    - lane_data[30] + NET lane_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 21000 240000 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 30000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 34000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 38000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 42000 0 ) N ;
    - psum_valid + NET psum_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 46000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 50000 0 ) N ;
END PINS
NETS 15 ;
    - lane_valid[0] ( PIN lane_valid[0] ) ;
    - lane_data[0] ( PIN lane_data[0] ) ;
    - lane_valid[1] ( PIN lane_valid[1] ) ;
    - lane_data[10] ( PIN lane_data[10] ) ;
    - lane_valid[2] ( PIN lane_valid[2] ) ;
    - lane_data[20] ( PIN lane_data[20] ) ;
    - lane_valid[3] ( PIN lane_valid[3] ) ;
    - lane_data[30] ( PIN lane_data[30] ) ;
    - clk ( PIN clk ) ( chain_first CLK ) ( chain_second CLK ) ;
    - rst_n ( PIN rst_n ) ;
    - scan_en ( PIN scan_en ) ( chain_first SE ) ( chain_second SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) ;
    - psum_valid ( PIN psum_valid ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - chain_link ( chain_first QN ) ( chain_second SI ) ;
END NETS
END DESIGN
