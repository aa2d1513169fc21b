VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tarazona_mc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 400000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 3700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 3700 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 3700 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 3700 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 3700 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 3700 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- g_partition\[0\].u_partition tmc_partition + FIXED ( 26080 1080 ) N ;
- g_partition\[1\].u_partition tmc_partition + FIXED ( 26080 51080 ) N ;
- g_partition\[2\].u_partition tmc_partition + FIXED ( 26080 101080 ) N ;
- g_partition\[3\].u_partition tmc_partition + FIXED ( 28080 151080 ) N ;
- g_partition\[4\].u_partition tmc_partition + FIXED ( 26080 201080 ) N ;
- g_partition\[5\].u_partition tmc_partition + FIXED ( 26080 256080 ) N ;
- g_partition\[6\].u_partition tmc_partition + FIXED ( 26080 306080 ) FN ;
- g_partition\[7\].u_partition tmc_partition + FIXED ( 26080 356080 ) N ;
- top_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
- top_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 6000 5000 ) N ;
- top_flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 5000 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 5000 ) N ;
END COMPONENTS
PINS 9 ;
- fill_data[0] + NET fill_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -40 -12 ) ( 40 12 ) + PLACED ( 199960 200000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -40 -12 ) ( 40 12 ) + PLACED ( 40 200000 ) N ;
- pix_valid[0] + NET pix_valid[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -40 -12 ) ( 40 12 ) + PLACED ( 40 210000 ) N ;
- hclk + NET hclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M8 ( -40 -12 ) ( 40 12 ) + PLACED ( 100000 399960 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -40 -12 ) ( 40 12 ) + PLACED ( 40 300000 ) N ;
- scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -40 -12 ) ( 40 12 ) + PLACED ( 199960 398000 ) N ;
- spare + NET spare + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -40 -12 ) ( 40 12 ) + PLACED ( 40 100000 ) N ;
- side_valid + NET side_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -40 -12 ) ( 40 12 ) + PLACED ( 40 20000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER M9 ( -800 -1000 ) ( 800 1000 ) + FIXED ( 100000 200000 ) N ;
END PINS
NETS 1 ;
- core_clk ( PIN core_clk ) ( top_flop_0 CLK ) + USE SIGNAL + ROUTED M8 ( 40 200000 ) ( 5000 * ) ;
END NETS
END DESIGN
