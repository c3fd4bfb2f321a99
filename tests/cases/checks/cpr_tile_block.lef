VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cpr_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 80 BY 74 ;
END cpr_tile

END LIBRARY
