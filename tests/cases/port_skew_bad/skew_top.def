# Top of the faulty partition, whose own registers sit at the root of the tree
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skew_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 4 ;
    - u_root BUFx4_ASAP7_75t_R + PLACED ( 40000 37800 ) N ;
    - u_send DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 30240 ) N ;
    - u_receive DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 30240 ) N ;
    - u_part skew_part + FIXED ( 20000 2000 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 140 )
        + PLACED ( 40000 39860 ) S ;
    - in_data + NET in_data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 140 )
        + PLACED ( 30000 39860 ) S ;
    - out_data + NET out_data + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 140 )
        + PLACED ( 50000 39860 ) S ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( u_root A ) + USE CLOCK ;
    - clk_root ( u_root Y ) ( u_send CLK ) ( u_receive CLK ) ( u_part core_clk ) + USE CLOCK ;
    - in_data ( PIN in_data ) ( u_send D ) + USE SIGNAL ;
    - to_part ( u_send QN ) ( u_part data_in ) + USE SIGNAL ;
    - from_part ( u_part data_out ) ( u_receive D ) + USE SIGNAL ;
    - out_data ( PIN out_data ) ( u_receive QN ) + USE SIGNAL ;
END NETS
END DESIGN
