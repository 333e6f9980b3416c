VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frm_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 8640 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 361 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 361 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 361 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 361 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 361 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 361 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 361 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 361 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- capture SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- output SDFHx1_ASAP7_75t_L + PLACED ( 17280 1350 ) FS ;
- buffer BUFx4_ASAP7_75t_L + PLACED ( 8640 1620 ) N ;
- tap TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 8 ;
- line_data[0] + NET line_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 21504 5000 ) N ;
- line_data[1] + NET line_data[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 3000 ) N ;
- wr_data[0] + NET wr_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -96 -16 ) ( 96 16 ) + PLACED ( 21504 2000 ) N ;
- ck_lf + NET ck_lf + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 21504 7000 ) N ;
- ck_ls + NET ck_ls + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 21504 4320 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 21504 3600 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 21504 3700 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M4 ( -1000 -144 ) ( 1000 144 ) + PLACED ( 10800 8496 ) N ;
END PINS
NETS 7 ;
- line_data[0] ( PIN line_data[0] ) ( buffer A ) ;
- line_data[1] ( PIN line_data[1] ) ;
- wr_data[0] ( PIN wr_data[0] ) ( output QN ) ;
- ck_lf ( PIN ck_lf ) ( capture CLK ) ( output CLK ) ;
- ck_ls ( PIN ck_ls ) ;
- scan_in[0] ( PIN scan_in[0] ) ( capture SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS
SPECIALNETS 1 ;
- VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
END DESIGN
