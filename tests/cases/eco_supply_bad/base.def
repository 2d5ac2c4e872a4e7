# Faulty case of the ECO supply check: the base revision, with 4 rows and
# VDD and VSS rails, stripes and vias
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_supply_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 160 BY 1 STEP 54 0 ;
VIAS 2 ;
    - via1_2_8640_18_1_240_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 240  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
END VIAS
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - u_0 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
    - u_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
    - u_3 BUFx2_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
    - u_4 NOR2xp33_ASAP7_75t_L + PLACED ( 7020 1620 ) N ;
    - u_5 INVx1_ASAP7_75t_SL + PLACED ( 7560 1890 ) FS ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M3 ( -18 -540 ) ( 18 540 ) + FIXED ( 3024 1620 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M3 ( -18 -540 ) ( 18 540 ) + FIXED ( 7776 1620 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M3 36 + SHAPE STRIPE ( 3024 1080 ) ( 3024 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 9720 1350 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 9720 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 9720 1890 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 9720 1890 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 1350 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 1890 ) via1_2_8640_18_1_240_36_36
      NEW M2 0 + SHAPE STRIPE ( 3024 1350 ) VIA23_1_3_36_36
      NEW M2 0 + SHAPE STRIPE ( 3024 1890 ) VIA23_1_3_36_36 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M3 36 + SHAPE STRIPE ( 7776 1080 ) ( 7776 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 9720 1080 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 9720 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 9720 1620 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 9720 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 9720 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 9720 2160 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 1080 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 1620 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 2160 ) via1_2_8640_18_1_240_36_36
      NEW M2 0 + SHAPE STRIPE ( 7776 1080 ) VIA23_1_3_36_36
      NEW M2 0 + SHAPE STRIPE ( 7776 1620 ) VIA23_1_3_36_36
      NEW M2 0 + SHAPE STRIPE ( 7776 2160 ) VIA23_1_3_36_36 ;
END SPECIALNETS
NETS 1 ;
    - n_0 ( u_0 Y ) ( u_1 A ) + USE SIGNAL
      + ROUTED M2 ( 2214 1134 ) ( 2646 * ) ;
END NETS
END DESIGN
