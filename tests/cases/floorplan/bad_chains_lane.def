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
COMPONENTS 6 ;
- lane_flop SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- ring_flop SDFHx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
- capture SDFHx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
- u_rate_sync/meta$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6480 1350 ) FS ;
- output SDFHx1_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
- u_lane_clk_mux/u_lf_sync0 SDFHx1_ASAP7_75t_L + PLACED ( 6480 1620 ) N ;
END COMPONENTS
PINS 10 ;
- ck_lf + NET ck_lf + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 21504 4320 ) N ;
- ck_ring + NET ck_ring + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 21504 4704 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 21504 3000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 21504 3144 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 21504 3288 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 21504 3432 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 21504 3576 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 21504 3720 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 21504 3864 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 21504 4008 ) N ;
END PINS
NETS 12 ;
- ck_lf ( PIN ck_lf ) ( lane_flop CLK ) ( capture CLK ) ( u_rate_sync/meta$_DFF_P_ CLK ) ( output CLK ) ( u_lane_clk_mux/u_lf_sync0 CLK ) ;
- ck_ring ( PIN ck_ring ) ( ring_flop CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( lane_flop SI ) ;
- lane_link ( lane_flop QN ) ( ring_flop SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( ring_flop QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( capture SI ) ;
- capture_link ( capture QN ) ( u_rate_sync/meta$_DFF_P_ SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( u_rate_sync/meta$_DFF_P_ QN ) ;
- scan_in[2] ( PIN scan_in[2] ) ( output SI ) ;
- output_link ( output QN ) ( u_lane_clk_mux/u_lf_sync0 SI ) ;
- scan_out[2] ( PIN scan_out[2] ) ( u_lane_clk_mux/u_lf_sync0 QN ) ;
- scan_in[3] ( PIN scan_in[3] ) ;
END NETS
END DESIGN
