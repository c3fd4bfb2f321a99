VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
COMPONENTS 8 ;
    - u_tile4 cpr_tile + PLACED ( 12000 10000 ) N ;
    - u_tile5 cpr_tile + PLACED ( 102000 10000 ) N ;
    - u_tile6 cpr_tile + PLACED ( 197000 10000 ) N ;
    - u_tile7 cpr_tile + PLACED ( 287000 10000 ) N ;
    - u_tile0 cpr_tile + PLACED ( 12000 110000 ) FS ;
    - u_tile1 cpr_tile + PLACED ( 102000 110000 ) FS ;
    - u_tile2 cpr_tile + PLACED ( 192000 110000 ) FS ;
    - u_tile3 cpr_tile + PLACED ( 282000 110000 ) FS ;
END COMPONENTS
END DESIGN
