# Partitions as the top's floorplan places them, 39.96 um apart

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exedra_lsh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3398880 2124360 ) ;

COMPONENTS 4 ;
- u_table0 lsh_table + FIXED ( 137760 18900 ) FS ;
- u_table1 lsh_table + FIXED ( 137760 1183440 ) N ;
- u_table2 lsh_table + FIXED ( 1099740 18900 ) S ;
- u_table3 lsh_table + FIXED ( 1099740 1183440 ) FN ;
END COMPONENTS

END DESIGN
