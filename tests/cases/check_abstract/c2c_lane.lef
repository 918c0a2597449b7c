VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO c2c_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 190.08 BY 96.12 ;
END c2c_lane

END LIBRARY
