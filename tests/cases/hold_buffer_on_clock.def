VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_buffer_on_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1080 2160 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2160 1080 ) N ;
    - hold3 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 3240 1080 ) N ;
    - hold4 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 4320 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( hold1 A ) ( second CLK ) + USE CLOCK ;
    - clk_late ( hold1 Y ) ( first CLK ) + USE CLOCK ;
    - first_q ( first QN ) ( hold2 A ) + USE SIGNAL ;
    - first_q_hold ( hold2 Y ) ( hold3 A ) + USE SIGNAL ;
    - first_q_late ( hold3 Y ) ( second SI ) + USE SIGNAL ;
    - din ( PIN din ) ( hold4 A ) + USE SIGNAL ;
    - din_late ( hold4 Y ) ( first D ) ( second D )
      + USE SIGNAL ;
END NETS
END DESIGN
