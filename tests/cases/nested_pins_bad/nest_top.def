# Faulty case of the nested-pin check: one partition, flipped, at the top
VERSION 5.8 ;
DESIGN nest_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 1 ;
    - u_part nest_part + FIXED ( 10000 5000 ) FS ;
END COMPONENTS
END DESIGN
