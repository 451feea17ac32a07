VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO scu_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 157.896 BY 81.270 ;
END scu_partition

END LIBRARY
