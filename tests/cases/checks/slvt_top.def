VERSION 5.8 ;
DESIGN cpr ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_tile0 cpr_tile + PLACED ( 0 0 ) N ;
    - u_tile1 cpr_tile + PLACED ( 90000 0 ) N ;
    - buffer0 BUFx2_ASAP7_75t_R + PLACED ( 0 80000 ) N ;
    - buffer1 BUFx2_ASAP7_75t_R + PLACED ( 1000 80000 ) N ;
END COMPONENTS
END DESIGN
