# Faulty level that the GDS merge must reject: a flop whose kit ships no layout, an SRAM
# not named a black box, and a wire that uses a via no LEF defines
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 4 ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_flop DFFHQNV2Xx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_ram fakeram7_64x28 + FIXED ( 4320 3240 ) N ;
END COMPONENTS
PINS 2 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -50 -9 ) ( 50 9 )
        + FIXED ( 50 1080 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -50 -9 ) ( 50 9 )
        + FIXED ( 19950 1080 ) N ;
END PINS
NETS 2 ;
    - in_a ( PIN in_a ) ( u_inv A )
      + ROUTED M2 ( 50 1080 ) ( 2295 * ) VIA12 ;
    - out_y ( PIN out_y ) ( u_inv Y )
      + ROUTED M1 ( 2700 1200 ) VIA12_LOST
      NEW M2 ( 2700 1200 ) ( 19950 * ) ;
END NETS
END DESIGN
