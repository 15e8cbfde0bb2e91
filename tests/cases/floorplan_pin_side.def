VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pga ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 120000 ) ;
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M5 ( -12 -120 ) ( 12 120 )
    + PLACED ( 50004 120 ) N ;
- s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -120 -12 ) ( 120 12 )
    + PLACED ( 99888 60012 ) N ;
- m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -120 -12 ) ( 120 12 )
    + PLACED ( 99888 60108 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) + USE CLOCK ;
- s_axis_tvalid ( PIN s_axis_tvalid ) + USE SIGNAL ;
- m_axis_tvalid ( PIN m_axis_tvalid ) + USE SIGNAL ;
END NETS
END DESIGN
