# Faulty level: 3 of its 11 standard cells are SLVT, 27% against 25%. Counted with
# the taps and fill, the share would be 19% and pass.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5000 ) ;
COMPONENTS 16 ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_or OR2x2_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - u_inv INVx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - u_nand NAND2x1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_nor NOR2x1_ASAP7_75t_L + PLACED ( 6480 1350 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - u_xor XOR2x1_ASAP7_75t_R + PLACED ( 8640 1350 ) N ;
    - u_fast_buf BUFx4_ASAP7_75t_SL + PLACED ( 9720 1080 ) N ;
    - u_fast_inv INVx3_ASAP7_75t_SL + PLACED ( 10800 1350 ) N ;
    - u_fast_nand NAND2x2_ASAP7_75t_SL + PLACED ( 11880 1080 ) N ;
    - u_tap0 TAPCELL_ASAP7_75t_R + PLACED ( 12960 1350 ) N ;
    - u_tap1 TAPCELL_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - u_tap2 TAPCELL_ASAP7_75t_R + PLACED ( 15120 1350 ) N ;
    - u_fill0 FILLER_ASAP7_75t_R + PLACED ( 16200 1080 ) N ;
    - u_fill1 FILLER_ASAP7_75t_R + PLACED ( 17280 1350 ) N ;
END COMPONENTS
END DESIGN
