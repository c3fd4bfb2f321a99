VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2430 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - cell0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - cell1 INVx1_ASAP7_75t_R + PLACED ( 1242 1080 ) N ;
    - cell2 INVx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - cell3 INVx1_ASAP7_75t_R + PLACED ( 1566 1080 ) N ;
    - cell4 INVx1_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - cell5 INVx1_ASAP7_75t_R + PLACED ( 1890 1080 ) N ;
    - cell6 INVx1_ASAP7_75t_R + PLACED ( 2052 1080 ) N ;
    - cell7 INVx1_ASAP7_75t_R + PLACED ( 2214 1080 ) N ;
    - cell8 INVx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - cell9 INVx1_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
    - cell10 INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - cell11 INVx1_ASAP7_75t_R + PLACED ( 2862 1080 ) N ;
    - cell12 INVx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - cell13 INVx1_ASAP7_75t_R + PLACED ( 3186 1080 ) N ;
    - cell14 INVx1_ASAP7_75t_R + PLACED ( 3348 1080 ) N ;
    - cell15 INVx1_ASAP7_75t_R + PLACED ( 3510 1080 ) N ;
    - cell16 INVx1_ASAP7_75t_R + PLACED ( 3672 1080 ) N ;
    - cell17 INVx1_ASAP7_75t_R + PLACED ( 3834 1080 ) N ;
    - cell18 INVx1_ASAP7_75t_R + PLACED ( 3996 1080 ) N ;
    - cell19 INVx1_ASAP7_75t_R + PLACED ( 4158 1080 ) N ;
    - cell20 INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - cell21 INVx1_ASAP7_75t_R + PLACED ( 4482 1080 ) N ;
END COMPONENTS
END DESIGN
