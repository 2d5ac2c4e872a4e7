# Outline of the faulty case's partition
VERSION 5.8 ;
MACRO nest_part
  CLASS BLOCK ;
  SIZE 40.000 BY 20.000 ;
END nest_part
END LIBRARY
