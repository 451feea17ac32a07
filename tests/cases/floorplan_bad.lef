VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO scu_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 163.350 BY 83.970 ;
END scu_partition

MACRO tv_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 18.000 BY 14.000 ;
END tv_monitor

END LIBRARY
