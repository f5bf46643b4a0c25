VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decap_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - DECAP_0_1 DECAPx10_ASAP7_75t_R + SOURCE DIST
      + PLACED ( 270 0 ) N ;
    - DECAP_0_2 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 1458 0 ) N ;
    - DECAP_0_3 DECAPx6_ASAP7_75t_R + SOURCE DIST + PLACED ( 2646 0 ) N ;
    - DECAP_0_4 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 3402 0 ) N ;
    - DECAP_1_1 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 270 ) FS ;
    - DECAP_1_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 324 270 ) FS ;
    - FILLER_1_3 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 540 270 ) FS ;
    - u_bank0 lsu_bank + FIXED ( 10000 0 ) N ;
    - u_macro fakeram_256x64 + FIXED ( 20000 0 ) N ;
END COMPONENTS
END DESIGN
