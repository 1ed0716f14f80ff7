VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fec_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1230.24 BY 1496.88 ;
END fec_port

END LIBRARY
