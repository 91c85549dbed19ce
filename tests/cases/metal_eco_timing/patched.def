# ----------------------------------------------------------------------------
# patched.def : edited layout of the metal ECO timing cases
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rmm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 6480 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1350 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1620 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 1890 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2160 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2430 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2700 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 2970 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3240 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3510 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 3780 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4050 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4320 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4590 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 4860 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5130 N DO 200 BY 1 STEP 54 0 ;
TRACKS X 116 DO 161 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 80 STEP 80 LAYER Pad ;
TRACKS X 116 DO 161 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 80 STEP 80 LAYER M9 ;
TRACKS X 116 DO 161 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 80 STEP 80 LAYER M8 ;
TRACKS X 16 DO 202 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 101 STEP 64 LAYER M7 ;
TRACKS X 60 DO 269 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 101 STEP 64 LAYER M6 ;
TRACKS X 12 DO 270 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 135 STEP 48 LAYER M5 ;
TRACKS X 45 DO 359 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 135 STEP 48 LAYER M4 ;
TRACKS X 9 DO 360 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 180 STEP 36 LAYER M3 ;
TRACKS X 9 DO 360 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 24 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 24 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 24 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 24 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 24 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 24 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 23 STEP 270 LAYER M2 ;
TRACKS X 9 DO 360 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 180 STEP 36 LAYER M1 ;
COMPONENTS 7 ;
    - gate NAND2x1_ASAP7_75t_L + PLACED ( 4320 1620 ) FS ;
    - sink BUFx2_ASAP7_75t_L + PLACED ( 5400 1620 ) FS ;
    - source INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
    - spare_buf BUFx2_ASAP7_75t_L + PLACED ( 10800 4320 ) FS ;
    - spare_inv INVx1_ASAP7_75t_L + PLACED ( 9720 3780 ) FS ;
    - spare_nor NOR2x1_ASAP7_75t_L + PLACED ( 8640 3780 ) FS ;
    - spare_tielo TIELOx1_ASAP7_75t_L + PLACED ( 10260 4320 ) FS ;
END COMPONENTS
PINS 2 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1212 ) N ;
    - observe + NET observe + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 12918 1788 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 11880 1080 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 11880 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 11880 1620 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 11880 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 11880 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 11880 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2700 ) ( 11880 2700 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2700 ) ( 11880 2700 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3240 ) ( 11880 3240 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 3240 ) ( 11880 3240 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3780 ) ( 11880 3780 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 3780 ) ( 11880 3780 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4320 ) ( 11880 4320 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4320 ) ( 11880 4320 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4860 ) ( 11880 4860 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4860 ) ( 11880 4860 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5400 ) ( 11880 5400 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 5400 ) ( 11880 5400 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 11880 1350 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 11880 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 11880 1890 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 11880 1890 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 11880 2430 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 11880 2430 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2970 ) ( 11880 2970 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2970 ) ( 11880 2970 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3510 ) ( 11880 3510 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 3510 ) ( 11880 3510 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4050 ) ( 11880 4050 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4050 ) ( 11880 4050 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4590 ) ( 11880 4590 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4590 ) ( 11880 4590 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5130 ) ( 11880 5130 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 5130 ) ( 11880 5130 ) ;
END SPECIALNETS
NETS 7 ;
    - din ( PIN din ) ( source A ) + USE SIGNAL ;
    - tap ( source Y ) ( gate A ) ( spare_nor A ) + USE SIGNAL ;
    - ghost ( spare_nor Y ) ( spare_inv A ) + USE SIGNAL ;
    - scored ( spare_inv Y ) ( gate B ) + USE SIGNAL ;
    - spare_low ( spare_tielo L ) ( spare_buf A ) ( spare_nor B ) + USE SIGNAL ;
    - result ( gate Y ) ( sink A ) + USE SIGNAL ;
    - observe ( sink Y ) ( PIN observe ) + USE SIGNAL ;
END NETS
END DESIGN
