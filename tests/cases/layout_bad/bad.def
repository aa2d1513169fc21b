VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmc_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 60 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) N ;
    - u_first INVx1_ASAP7_75t_SL + PLACED ( 1512 1080 ) FS ;
    - u_second INVx1_ASAP7_75t_SL + PLACED ( 1512 1350 ) N ;
    - u_third INVx1_ASAP7_75t_R + PLACED ( 2484 1080 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 3024 1080 ) FS ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 3024 1350 ) N ;
END COMPONENTS
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -36 ) ( 12 36 )
        + PLACED ( 0 1161 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 4320 1350 )
      NEW M6 288 + SHAPE STRIPE ( 2700 1080 ) ( 2700 1620 ) ;
END SPECIALNETS
NETS 2 ;
    - data_in ( PIN data_in ) ( u_first A ) + USE SIGNAL
      + ROUTED M4 ( 0 1161 ) ( 1620 * ) VIA45
      NEW M5 ( 1620 1161 ) VIA56
      NEW M6 ( 1620 1161 ) VIA67
      NEW M7 ( 1620 1161 ) ( * 1400 )
      NEW M3 ( 1620 1161 ) VIA34
      NEW M2 ( 1620 1161 ) VIA23
      NEW M1 ( 1620 1161 ) VIA12 ;
    - link ( u_first Y ) ( u_second A ) + USE SIGNAL
      + ROUTED M2 ( 1566 1161 ) ( * 1431 )
      NEW M1 ( 1566 1161 ) VIA12
      NEW M1 ( 1566 1431 ) VIA12 ;
END NETS
END DESIGN
