# Faulty partition: the register that captures data_in hangs ten buffers down the tree
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skew_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 13 ;
    - u_root BUFx4_ASAP7_75t_R + PLACED ( 20000 18900 ) N ;
    - u_delay0 BUFx2_ASAP7_75t_R + PLACED ( 12000 16200 ) N ;
    - u_delay1 BUFx2_ASAP7_75t_R + PLACED ( 13000 16200 ) N ;
    - u_delay2 BUFx2_ASAP7_75t_R + PLACED ( 14000 16200 ) N ;
    - u_delay3 BUFx2_ASAP7_75t_R + PLACED ( 15000 16200 ) N ;
    - u_delay4 BUFx2_ASAP7_75t_R + PLACED ( 16000 16200 ) N ;
    - u_delay5 BUFx2_ASAP7_75t_R + PLACED ( 17000 16200 ) N ;
    - u_delay6 BUFx2_ASAP7_75t_R + PLACED ( 18000 16200 ) N ;
    - u_delay7 BUFx2_ASAP7_75t_R + PLACED ( 19000 16200 ) N ;
    - u_delay8 BUFx2_ASAP7_75t_R + PLACED ( 20000 16200 ) N ;
    - u_delay9 BUFx2_ASAP7_75t_R + PLACED ( 21000 16200 ) N ;
    - u_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - u_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 10260 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 140 )
        + PLACED ( 20000 19860 ) S ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 140 )
        + PLACED ( 10000 19860 ) S ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 140 )
        + PLACED ( 30000 19860 ) S ;
END PINS
NETS 16 ;
    - core_clk ( PIN core_clk ) ( u_root A ) + USE CLOCK ;
    - clk_root ( u_root Y ) ( u_delay0 A ) ( u_launch CLK ) + USE CLOCK ;
    - clk_delay0 ( u_delay0 Y ) ( u_delay1 A ) + USE CLOCK ;
    - clk_delay1 ( u_delay1 Y ) ( u_delay2 A ) + USE CLOCK ;
    - clk_delay2 ( u_delay2 Y ) ( u_delay3 A ) + USE CLOCK ;
    - clk_delay3 ( u_delay3 Y ) ( u_delay4 A ) + USE CLOCK ;
    - clk_delay4 ( u_delay4 Y ) ( u_delay5 A ) + USE CLOCK ;
    - clk_delay5 ( u_delay5 Y ) ( u_delay6 A ) + USE CLOCK ;
    - clk_delay6 ( u_delay6 Y ) ( u_delay7 A ) + USE CLOCK ;
    - clk_delay7 ( u_delay7 Y ) ( u_delay8 A ) + USE CLOCK ;
    - clk_delay8 ( u_delay8 Y ) ( u_delay9 A ) + USE CLOCK ;
    - clk_late ( u_delay9 Y ) ( u_capture CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( u_capture D ) + USE SIGNAL ;
    - captured ( u_capture QN ) ( u_launch D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_launch QN ) + USE SIGNAL ;
END NETS
END DESIGN
