# One tag SRAM, mirrored, inside the partition
VERSION 5.8 ;
DESIGN nest_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 1 ;
    - u_ram fakeram7_64x28 + FIXED ( 2000 3000 ) FN ;
END COMPONENTS
END DESIGN
