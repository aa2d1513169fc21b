VERSION 5.8 ;
MACRO tmc_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 150.606 BY 76.68 ;
END tmc_partition
END LIBRARY
