VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_without_registers ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 3 ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 3000 ) N ;
    - clk_out + NET clk_out + DIRECTION OUTPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 5000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_gate CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_gate ENA ) + USE SIGNAL ;
    - gated ( u_gate GCLK ) ( u_buffer A ) + USE CLOCK ;
    - buffered ( u_buffer Y ) ( u_inverter A ) + USE CLOCK ;
    - clk_out ( u_inverter Y ) ( PIN clk_out ) + USE CLOCK ;
END NETS
END DESIGN
