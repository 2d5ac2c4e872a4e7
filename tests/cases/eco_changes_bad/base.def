# Faulty case of the ECO change check: the base revision's 20 cells
VERSION 5.8 ;
DESIGN eco_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 23 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - ram_0 fakeram7_64x28 + FIXED ( 5000 5000 ) N ;
    - u_0 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_1 INVx1_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - u_2 NAND2xp5_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
    - u_3 NAND2xp5_ASAP7_75t_R + PLACED ( 1944 0 ) N ;
    - u_4 NOR2xp33_ASAP7_75t_R + PLACED ( 2376 0 ) N ;
    - u_5 NOR2xp33_ASAP7_75t_R + PLACED ( 2808 0 ) N ;
    - u_6 BUFx2_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_7 BUFx2_ASAP7_75t_R + PLACED ( 3672 0 ) N ;
    - u_8 AND2x2_ASAP7_75t_R + PLACED ( 4104 0 ) N ;
    - u_9 AND2x2_ASAP7_75t_R + PLACED ( 4536 0 ) N ;
    - u_10 INVx1_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
    - u_11 INVx1_ASAP7_75t_L + PLACED ( 1296 270 ) FS ;
    - u_12 NAND2xp5_ASAP7_75t_L + PLACED ( 1512 270 ) FS ;
    - u_13 NAND2xp5_ASAP7_75t_L + PLACED ( 1944 270 ) FS ;
    - u_14 NOR2xp33_ASAP7_75t_L + PLACED ( 2376 270 ) FS ;
    - u_15 NOR2xp33_ASAP7_75t_L + PLACED ( 2808 270 ) FS ;
    - u_16 BUFx2_ASAP7_75t_L + PLACED ( 3240 270 ) FS ;
    - u_17 BUFx2_ASAP7_75t_L + PLACED ( 3672 270 ) FS ;
    - u_18 AND2x2_ASAP7_75t_L + PLACED ( 4104 270 ) FS ;
    - u_19 AND2x2_ASAP7_75t_L + PLACED ( 4536 270 ) FS ;
END COMPONENTS
END DESIGN
