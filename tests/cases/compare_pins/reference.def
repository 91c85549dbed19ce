VERSION 5.8 ;
DESIGN rmm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 308016 205200 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 53292 300 ) N ;
    - m_res_tvalid + NET m_res_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 307974 11916 ) N ;
END PINS
END DESIGN
