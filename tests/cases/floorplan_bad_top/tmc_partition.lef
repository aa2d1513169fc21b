VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tmc_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 150 BY 40 ;
END tmc_partition

END LIBRARY
