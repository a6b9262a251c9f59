VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2430 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2700 ) N ;
    - u_fast_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 4000 2160 ) N ;
    - u_fast_1 INVx2_ASAP7_75t_SL + PLACED ( 4500 2160 ) N ;
    - u_fast_2 BUFx4f_ASAP7_75t_SL
      + PLACED ( 5000 2160 ) N ;
    - u_slow_0 NOR2xp33_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
    - u_slow_1 SDFHx1_ASAP7_75t_R + PLACED ( 7000 2160 ) N ;
    - u_memory fakeram_256x128 + FIXED ( 10000 2160 ) N ;
END COMPONENTS
END DESIGN
