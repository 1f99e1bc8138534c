# ----------------------------------------------------------------------
# dense_slvt.def   bad input, 40% SLVT cells on 92% of the core
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN irlc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - flop DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - invert_r INVx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - invert_sl INVx1_ASAP7_75t_SL + PLACED ( 162 270 ) FS ;
    - buffer_sl BUFx2_ASAP7_75t_SL + PLACED ( 324 270 ) FS ;
    - nand_l NAND2xp5_ASAP7_75t_L + PLACED ( 594 270 ) FS ;
    - tap TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 810 270 ) FS ;
    - fill FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 918 270 ) FS ;
END COMPONENTS
END DESIGN
