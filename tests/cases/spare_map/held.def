VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
COMPONENTS 15 ;
    - spare_0_flop SDFHx1_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - spare_0_inv0 INVx1_ASAP7_75t_L + PLACED ( 2700 2160 ) N ;
    - spare_0_inv1 INVx1_ASAP7_75t_L + PLACED ( 3400 2160 ) N ;
    - spare_0_inv2 INVx2_ASAP7_75t_L + PLACED ( 4100 2160 ) N ;
    - spare_0_buf BUFx2_ASAP7_75t_L + PLACED ( 4800 2160 ) N ;
    - spare_0_nand NAND2x1_ASAP7_75t_L + PLACED ( 5500 2160 ) N ;
    - spare_0_nor NOR2x1_ASAP7_75t_L + PLACED ( 6200 2160 ) N ;
    - spare_0_aoi AOI22x1_ASAP7_75t_L + PLACED ( 6900 2160 ) N ;
    - spare_0_oai OAI22x1_ASAP7_75t_L + PLACED ( 7600 2160 ) N ;
    - spare_0_xnor XNOR2x1_ASAP7_75t_L + PLACED ( 8300 2160 ) N ;
    - spare_0_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 9000 2160 ) N ;
    - spare_0_tielo TIELOx1_ASAP7_75t_L + PLACED ( 9700 2160 ) N ;
    - func_flop SDFHx1_ASAP7_75t_L + PLACED ( 3000 4320 ) N ;
    - func_inv INVx1_ASAP7_75t_L + PLACED ( 5000 4320 ) N ;
    - func_buf BUFx2_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
END COMPONENTS
NETS 6 ;
    - spare_0_low ( spare_0_tielo L ) ( spare_0_flop D ) ( spare_0_flop SE ) ( spare_0_flop SI ) ( spare_0_inv0 A ) ( spare_0_inv1 A ) ( spare_0_inv2 A ) ( spare_0_buf A ) ( spare_0_nand A ) ( spare_0_nand B ) ( spare_0_nor A ) ( spare_0_nor B ) ( spare_0_aoi A1 ) ( spare_0_aoi A2 ) ( spare_0_aoi B1 ) ( spare_0_aoi B2 ) ( spare_0_oai A1 ) ( spare_0_oai A2 ) ( spare_0_oai B1 ) ( spare_0_oai B2 ) ( spare_0_xnor A ) ( spare_0_xnor B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( func_flop CLK ) ( spare_0_flop CLK ) + USE SIGNAL ;
    - scan_in_0 ( PIN scan_in[0] ) ( func_flop SI ) + USE SIGNAL ;
    - func_q ( func_flop QN ) ( func_inv A ) + USE SIGNAL
      + ROUTED M5 ( 3100 4455 ) ( 5100 * ) VIA56
      NEW M6 ( 5100 4455 ) ( * 6000 ) ;
    - func_n ( func_inv Y ) ( func_buf A ) + USE SIGNAL ;
    - scan_out_0 ( func_buf Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
