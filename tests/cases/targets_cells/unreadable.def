VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 12 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
    - u_c NAND2xp5_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
    - u_d NAND2xp5_ASAP7_75t_SL + PLACED ( 756 0 ) N ;
    - u_e BUFx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_f INVx1_ASAP7_75t_L + PLACED ( 1512 0 ) N ;
    - u_g INVx1_ASAP7_75t_X + PLACED ( 1728 0 ) N ;
    - u_h DFFHQNx1_ASAP7_75t_L + PLACED ( 1944 0 ) N ;
    - u_i BUFx2_ASAP7_75t_L + PLACED ( 3348 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_SL + SOURCE DIST + PLACED ( 3780 0 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 3996 0 ) N ;
    - FILLER_2 DECAPx10_ASAP7_75t_SL + SOURCE DIST + PLACED ( 4212 0 ) N ;
END COMPONENTS
END DESIGN
