VERSION 5.8 ;
DESIGN cpr_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - fast INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - slow0 INVx1_ASAP7_75t_R + PLACED ( 162 0 ) N ;
    - slow1 INVx1_ASAP7_75t_R + PLACED ( 324 0 ) N ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 486 0 ) N ;
END COMPONENTS
END DESIGN
