# ----------------------------------------------------------------------------
# m6_moved.def : ECO case with one M6 wire one track up
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rmm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 1 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 2000
    ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - u_drv BUFx2_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - u_load INVx1_ASAP7_75t_L + PLACED ( 8100 2160 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 12096 4320 ) N ;
    - u_clkbuf BUFx4_ASAP7_75t_L + PLACED ( 1944 6480 ) N ;
    - u_spare NAND2x1_ASAP7_75t_L + PLACED ( 15012 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + FIXED ( 10000 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 6000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 5000 ) ( 20000 5000 )
      NEW M9 1600 + SHAPE STRIPE ( 10000 1000 ) ( 10000 9000 )
      NEW M8 0 + SHAPE STRIPE ( 10000 5000 ) VIA89 ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( u_clkbuf A ) ( u_flop CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 TAPER ( 42 6000 ) ( 1000 * )
      NEW M6 ( 1000 6000 ) ( 12100 * )
      NEW M7 ( 12100 6000 ) ( * 4700 )
      NEW M3 TAPER ( 12100 4700 ) ( * 4600 )
      NEW M4 TAPER ( 1000 6000 ) VIA45
      NEW M5 ( 1000 6000 ) VIA56
      NEW M6 ( 12100 6000 ) VIA67
      NEW M6 ( 12100 4700 ) VIA67
      NEW M5 ( 12100 4700 ) VIA56
      NEW M4 ( 12100 4700 ) VIA45
      NEW M3 TAPER ( 12100 4700 ) VIA34
      NEW M2 TAPER ( 12100 4600 ) VIA23
      NEW M1 TAPER ( 12100 4600 ) VIA12 ;
    - n_change ( u_drv Y ) ( u_load A ) + USE SIGNAL
      + ROUTED M2 ( 1300 2300 ) RECT ( -9 -9 27 9 )
      NEW M4 ( 1300 2400 ) ( 8200 * )
      NEW M3 ( 1300 2300 ) ( * 2400 )
      NEW M3 ( 8200 2400 ) ( * 2700 )
      NEW M3 ( 1300 2400 ) VIA34
      NEW M3 ( 8200 2400 ) VIA34
      NEW M2 ( 1300 2300 ) VIA23
      NEW M2 ( 8200 2700 ) VIA23
      NEW M1 ( 1300 2300 ) VIA12
      NEW M1 ( 8200 2700 ) VIA12 ;
    - n_keep ( u_load Y ) ( u_spare B ) + USE SIGNAL
      + ROUTED M2 ( 8400 2500 ) ( 9000 * )
      NEW M3 ( 9000 2500 ) ( * 3100 )
      NEW M2 ( 9000 3100 ) ( 15300 * )
      NEW M2 ( 15300 3100 ) RECT ( -9 -9 27 9 )
      NEW M1 ( 8400 2500 ) VIA12
      NEW M2 ( 9000 2500 ) VIA23
      NEW M2 ( 9000 3100 ) VIA23
      NEW M1 ( 15300 3100 ) VIA12 ;
    - n_upper ( u_flop QN ) ( u_spare A ) + USE SIGNAL
      + ROUTED M2 ( 12500 4500 ) ( 12600 * )
      NEW M3 ( 12600 4500 ) ( * 4800 )
      NEW M4 ( 12600 4800 ) ( 12700 * )
      NEW M5 ( 12700 4800 ) ( * 4900 )
      NEW M6 ( 12700 4964 ) ( 15100 * )
      NEW M5 ( 15100 4900 ) ( * 2400 )
      NEW M1 ( 12500 4500 ) VIA12
      NEW M2 ( 12600 4500 ) VIA23
      NEW M3 ( 12600 4800 ) VIA34
      NEW M4 ( 12700 4800 ) VIA45
      NEW M5 ( 12700 4900 ) VIA56
      NEW M5 ( 15100 4900 ) via5_6_120_288_1_2_58_322
      NEW M4 ( 15100 2400 ) VIA45
      NEW M3 ( 15100 2400 ) VIA34
      NEW M2 ( 15100 2400 ) VIA23
      NEW M1 ( 15100 2400 ) VIA12 ;
END NETS
END DESIGN
