VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frozen_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
VIAS 1 ;
    - via1_2_4320_18_1_120_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 120  ;
END VIAS
COMPONENTS 6 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 540 270 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
    - u_c NAND2xp5_ASAP7_75t_SL + PLACED ( 1620 270 ) N ;
    - u_d BUFx2_ASAP7_75t_SL + PLACED ( 2700 270 ) N ;
    - u_e INVx1_ASAP7_75t_SL + PLACED ( 3240 270 ) N ;
    - spare_0_gate_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 270 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 4320 270 )
      NEW M2 0 + SHAPE FOLLOWPIN ( 2160 270 ) via1_2_4320_18_1_120_36_36 ;
END SPECIALNETS
NETS 6 ;
    - a_out ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 603 405 ) ( 1143 * )
      NEW M1 ( 603 405 ) VIA12
      NEW M1 ( 1143 405 ) VIA12 ;
    - sel\[1\] ( u_c Y ) ( u_d A ) + USE SIGNAL
      + ROUTED M2 ( 1737 477 ) ( 2763 * )
      NEW M1 ( 1737 477 ) VIA12
      NEW M1 ( 2763 477 ) VIA12 ;
    - d_out ( u_d Y ) ( u_e A ) + USE SIGNAL
      + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M1 ( 2817 400 ) ( * 500 )
      NEW M1 ( 2817 300 ) ( * 400 )
      NEW M1 ( 2817 500 ) RECT ( -9 -9 9 9 )
      NEW M2 ( 2817 500 ) ( 3303 * )
      NEW M1 ( 2817 500 ) VIA12
      NEW M1 ( 3303 500 ) VIA12 ;
    - e_out ( u_e Y ) + USE SIGNAL
      + ROUTED M1 ( 3357 300 ) ( * 470 ) ;
    - spare_0_low + USE SIGNAL ;
    - revb_fix ( spare_0_gate_0 A ) ( u_a A ) + USE SIGNAL
      + ROUTED M2 ( 549 405 ) ( 2223 * )
      NEW M1 ( 549 405 ) VIA12
      NEW M1 ( 2223 405 ) VIA12 ;
END NETS
END DESIGN
