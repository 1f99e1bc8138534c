VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN irlc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 119232 303210 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2168 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2168 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - g_ch\[0\].u_ob_slice.u_hold.u_ram_lo fakeregfile_128x64 + FIXED ( 9180 22080 ) E ;
    - g_ch\[0\].u_ob_slice.u_hold.u_ram_hi fakeregfile_128x64 + FIXED ( 31580 22080 ) N ;
    - g_ch\[0\].u_ob_slice.o1_valid DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 22080 ) N ;
END COMPONENTS
PINS 2 ;
    - fab_in_data[5] + NET fab_in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 22476 ) N ;
    - lnk_tx_data[0] + NET lnk_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 22000 ) N ;
END PINS
END DESIGN
