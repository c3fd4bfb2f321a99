# Small top layout for the cell class table (tests/checks/test_scripts.py): one synthesized inverter,
# one hold buffer, one repair buffer and a filler.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 1080 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - eq_data[0] + NET eq_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - dm_data[0] + NET dm_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - eq_data[0] ( PIN eq_data[0] ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( _1_ A ) + USE SIGNAL ;
    - net2 ( _1_ Y ) ( rebuffer2 A ) + USE SIGNAL ;
    - dm_data[0] ( rebuffer2 Y ) ( PIN dm_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
