VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sge_slice
  CLASS BLOCK ;
  SIZE 11.448 BY 41.04 ;
END sge_slice

END LIBRARY
