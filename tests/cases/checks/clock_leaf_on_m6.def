VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 8 ;
    - u_root BUFx12f_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - u_west BUFx6f_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u_east BUFx6f_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 5000 10000 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 5000 12160 ) N ;
    - u_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 35000 10000 ) N ;
    - u_gate ICGx2_ASAP7_75t_L + PLACED ( 35000 12160 ) N ;
    - u_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 35000 14320 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -32 -32 ) ( 32 32 )
        + PLACED ( 20000 20000 ) S ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK
      + ROUTED M7 ( 20000 20000 ) ( * 10100 ) VIA67
      NEW M2 ( 20100 10100 ) ( 20300 * ) ;
    - trunk_0 ( u_root Y ) ( u_west A ) ( u_east A ) + USE CLOCK
      + ROUTED M6 ( 10100 10100 ) ( 30100 * )
      NEW M2 ( 20400 10100 ) ( 20600 * )
      NEW M2 ( 10100 10100 ) ( 10200 * )
      NEW M2 ( 30100 10100 ) ( 30200 * ) ;
    - leaf_west ( u_west Y ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) + USE CLOCK
      + ROUTED M3 ( 10300 10100 ) ( 5100 * )
      NEW M3 ( 5100 10100 ) ( * 12200 )
      NEW M6 ( 10300 10100 ) ( 10444 * ) ;
    - leaf_east ( u_east Y ) ( u_flop_2 CLK ) ( u_gate CLK ) + USE CLOCK
      + ROUTED M2 ( 30300 10100 ) ( 31000 * )
      NEW M6 ( 31000 10100 ) ( 35000 * )
      NEW M3 ( 35000 10100 ) ( * 12200 ) ;
    - gated ( u_gate GCLK ) ( u_flop_3 CLK ) + USE CLOCK
      + ROUTED M2 ( 35200 12200 ) ( * 14400 ) ;
END NETS
END DESIGN
