VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ndp_rdlane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4860 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 50 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- capture_q DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- word_q SDFHx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
- sync_buf BUFx2_ASAP7_75t_R + PLACED ( 2160 1620 ) FS ;
- u_sync.meta_q SDFHx1_ASAP7_75t_R + PLACED ( 2160 1890 ) N ;
END COMPONENTS
PINS 7 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 4000 4860 ) S ;
- rclk + NET rclk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 1500 0 ) N ;
- phy_data[0] + NET phy_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 2000 4860 ) S ;
- lw_valid + NET lw_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 2500 4860 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M9 ( -12 0 ) ( 12 72 ) + PLACED ( 3000 4860 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 3500 4860 ) S ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 9 ;
- core_clk ( PIN core_clk ) ( u_sync.meta_q CLK ) ;
- sync_net ( sync_buf Y ) ( u_sync.meta_q SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_sync.meta_q QN ) ;
- rclk ( PIN rclk ) ( capture_q CLK ) ( word_q CLK ) ;
- phy_data[0] ( PIN phy_data[0] ) ( capture_q D ) ;
- capture_net ( capture_q QN ) ( word_q D ) ;
- scan_in[0] ( PIN scan_in[0] ) ( word_q SI ) ;
- word_net ( word_q QN ) ( sync_buf A ) ( PIN lw_valid ) ;
- scan_en ( PIN scan_en ) ( word_q SE ) ;
END NETS
END DESIGN
