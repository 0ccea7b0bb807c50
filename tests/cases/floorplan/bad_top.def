VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kahayan_rbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 345000 150000 ) ;

COMPONENTS 5 ;
    - u_part0 rbf_part + FIXED ( 0 30000 ) N ;
    - u_part1 rbf_part + FIXED ( 65000 30000 ) N ;
    - u_part2 rbf_part + FIXED ( 145000 30000 ) N ;
    - u_part3 rbf_part + FIXED ( 210000 30000 ) N ;
    - keep_out_cell BUFx2_ASAP7_75t_R + PLACED ( 300000 120000 ) N ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 100000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( 0 0 ) ( 10000 10000 ) + FIXED ( 0 140000 ) N
      + PORT + LAYER M9 ( 0 0 ) ( 10000 10000 ) + FIXED ( 335000 0 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS

NETS 1 ;
    - clk ( PIN clk ) ( u_part0 clk ) ( u_part1 clk ) ( u_part2 clk ) ( u_part3 clk ) ;
END NETS

END DESIGN
