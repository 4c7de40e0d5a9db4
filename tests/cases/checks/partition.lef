# Partition outline for the channel cases

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO lsh_table
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 922.02 BY 922.02 ;
END lsh_table

END LIBRARY
