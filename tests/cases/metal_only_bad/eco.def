VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_only_bad ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
VIAS 0 ;
END VIAS
COMPONENTS 5 ;
    - driver INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - load NAND2x1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - other INVx1_ASAP7_75t_R + PLACED ( 2216 0 ) N ;
    - spare_001_inv_0 INVx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - spare_001_tie TIELOx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 5 ;
    - a ( driver Y ) ( spare_001_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 100 500 ) ( 3100 500 ) ;
    - b ( other Y ) ( load B ) + USE SIGNAL
      + ROUTED M4 ( 2100 700 ) ( 1200 700 ) ;
    - c ( load Y ) ( other A ) + USE SIGNAL
      + ROUTED M3 ( 1300 900 ) ( 2200 900 ) ;
    - eco_net ( spare_001_inv_0 Y ) ( load A ) + USE SIGNAL
      + ROUTED M3 ( 3100 600 ) ( 1100 600 ) VIA23 ;
    - spare_001_tie ( spare_001_tie L ) + USE SIGNAL ;
END NETS
END DESIGN
