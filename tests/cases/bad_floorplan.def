VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300348 0 ) ( 300348 282420 ) ( 0 282420 ) ;
ROW ROW_0 asap7sc7p5t 2160 170160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 170430 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_data_ram_0 fakeram7_256x256 + FIXED ( 105168 2160 ) N ;
    - u_data_ram_1 fakeram7_256x256 + FIXED ( 138432 2160 ) N ;
    - u_data_ram_2 fakeram7_256x256 + FIXED ( 250000 250000 ) FN ;
    - u_check_ram fakeram7_2048x39 + FIXED ( 84816 2160 ) S ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 10000 ) N ;
END COMPONENTS
PINS 5 ;
    - xbar_req_valid + NET xbar_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 50000 42 ) N ;
    - mc_miss_valid + NET mc_miss_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 150000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 20000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 21000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -800 -800 ) ( 800 800 ) + FIXED ( 10000 10000 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_a ( flop_a QN ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
