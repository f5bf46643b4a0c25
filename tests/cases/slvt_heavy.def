VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 864 0 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_L + PLACED ( 1728 0 ) N ;
    - u_buffer BUFx2_ASAP7_75t_SL + PLACED ( 2592 0 ) N ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 3456 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
END COMPONENTS
END DESIGN
