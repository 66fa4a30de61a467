# bad input for the floorplan check: the top's spare flop behind a clock gate, and a clock inverter on a data net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN perak_txc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 4 ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - leaf_buffer BUFx4_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - spare_regs_flop SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - data_inverter CKINVDCx16_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + PLACED ( 5000 10800 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + PLACED ( 6000 10800 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_gate CLK ) ;
    - gated_clk ( u_gate GCLK ) ( leaf_buffer A ) ;
    - leaf_clk ( leaf_buffer Y ) ( spare_regs_flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( data_inverter A ) ;
END NETS
END DESIGN
