# ----------------------------------------------------------------------------
# slvt_over.def : cell list with SLVT at 40 % of cells
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rmm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 24 ;
    - lanes\[0\].lane._101_ NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 2160 ) N ;
    - lanes\[0\].lane._102_ INVx1_ASAP7_75t_SL + PLACED ( 1296 2160 ) N ;
    - lanes\[0\].lane._103_ AO21x1_ASAP7_75t_SL + PLACED ( 1512 2160 ) N ;
    - lanes\[0\].lane._104_ XOR2x2_ASAP7_75t_SL + PLACED ( 1836 2160 ) N ;
    - lanes\[0\].lane._105_ BUFx2_ASAP7_75t_SL + PLACED ( 2484 2160 ) N ;
    - lanes\[0\].lane._106_ FAx1_ASAP7_75t_SL + PLACED ( 2808 2160 ) N ;
    - lanes\[0\].lane._107_ AND2x2_ASAP7_75t_SL + PLACED ( 3672 2160 ) N ;
    - lanes\[0\].lane._108_ INVx2_ASAP7_75t_SL + PLACED ( 4104 2160 ) N ;
    - lanes\[0\].lane._109_ NAND2xp5_ASAP7_75t_L + PLACED ( 1080 2430 ) FS ;
    - lanes\[0\].lane._110_ INVx1_ASAP7_75t_L + PLACED ( 1296 2430 ) FS ;
    - lanes\[0\].lane._111_ AO21x1_ASAP7_75t_L + PLACED ( 1512 2430 ) FS ;
    - lanes\[0\].lane._112_ OA21x2_ASAP7_75t_L + PLACED ( 1836 2430 ) FS ;
    - lanes\[0\].lane._113_ BUFx2_ASAP7_75t_R + PLACED ( 2484 2430 ) FS ;
    - lanes\[0\].lane._114_ INVx1_ASAP7_75t_R + PLACED ( 2808 2430 ) FS ;
    - lanes\[0\].lane._115_ AND2x2_ASAP7_75t_R + PLACED ( 3024 2430 ) FS ;
    - lanes\[0\].lane._116_ NOR2xp33_ASAP7_75t_R + PLACED ( 3456 2430 ) FS ;
    - lanes\[0\].lane._117_ AO32x1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - lanes\[0\].lane._118_ XNOR2x2_ASAP7_75t_R + PLACED ( 1620 2700 ) N ;
    - lanes\[0\].lane.score\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 2700 ) N ;
    - lanes\[0\].lane.score\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3996 2700 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 2430 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4320 2430 ) FS ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4536 2430 ) FS ;
END COMPONENTS
END DESIGN
