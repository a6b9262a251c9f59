VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 6 ;
    - u_root BUFx12f_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u_branch BUFx6f_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 25000 10000 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 25000 12160 ) N ;
    - u_register_root BUFx6f_ASAP7_75t_R + PLACED ( 10000 16000 ) N ;
    - u_register_flop SDFHx1_ASAP7_75t_L + PLACED ( 15000 16000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -32 -32 ) ( 32 32 )
        + PLACED ( 10000 20000 ) S ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -32 -32 ) ( 32 32 )
        + PLACED ( 5000 20000 ) S ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK
      + ROUTED M7 ( 10000 20000 ) ( * 12000 ) VIA67
      NEW M6 ( 10000 12000 ) ( 10200 * )
      NEW M2 ( 10100 10100 ) ( 10300 * ) ;
    - trunk_0 ( u_root Y ) ( u_branch A ) + USE CLOCK
      + ROUTED M6 ( 10200 10100 ) ( 20000 * ) ;
    - leaf_0 ( u_branch Y ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 20100 10100 ) ( 25000 * )
      NEW M3 ( 25000 10100 ) ( * 12200 ) ;
    - reg_clk ( PIN reg_clk ) ( u_register_root A ) + USE CLOCK
      + ROUTED M7 ( 5000 20000 ) ( * 16100 )
      NEW M6 ( 5000 16100 ) ( 10100 * ) ;
    - register_leaf ( u_register_root Y ) ( u_register_flop CLK ) + USE CLOCK
      + ROUTED M4 ( 10200 16100 ) ( 15000 * ) ;
END NETS
END DESIGN
