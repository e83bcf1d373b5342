VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_axi_regs.ar_addr DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2000 1080 ) N ;
    - u_tap_ctrl.inverter INVx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
END COMPONENTS
END DESIGN
