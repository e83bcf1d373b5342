VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_regs.staging DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2000 1080 ) N ;
    - u_lms.inverter INVx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
END COMPONENTS
END DESIGN
