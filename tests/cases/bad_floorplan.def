VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2310720 1549800 ) ;

ROW ROW_0 CoreSite 10080 11340 N DO 4772 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 4772 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 10080 767340 N DO 4772 BY 1 STEP 480 0 ;
ROW ROW_404 CoreSite 10080 1530900 N DO 4772 BY 1 STEP 480 0 ;
ROW ROW_405 CoreSite 10080 1534680 FS DO 4772 BY 1 STEP 480 0 ;

COMPONENTS 10 ;
- rb1.macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 173760 291060 ) W ;
- rb0.macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 410880 291060 ) FW ;
- wb0.macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 711360 291060 ) W ;
- wb1.macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 948480 291060 ) FW ;
- wb2.macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1225440 291060 ) W ;
- wb3.macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1462560 291060 ) FW ;
- rb2.macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1763040 291060 ) W ;
- rb3.macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2000160 291060 ) N ;
- u_port0.entry_error[0] sg13g2_sdfrbp_1 + PLACED ( 160000 500000 ) N ;
- _00001_ sg13g2_inv_1 + PLACED ( 1400000 1560000 ) N ;
END COMPONENTS

PINS 4 ;
- p0_req_valid + NET p0_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 551900 0 ) N ;
- p1_req_valid + NET p1_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 1084800 1549080 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER TopMetal1 ( 0 -100 ) ( 720 100 ) + PLACED ( 0 834120 ) N ;
- clk_core_src + NET clk_core_src + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 154400 1549080 ) N ;
END PINS

NETS 4 ;
- p0_req_valid ( PIN p0_req_valid ) ;
- p1_req_valid ( PIN p1_req_valid ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_port0.entry_error[0] SCD ) ;
- clk_core_src ( PIN clk_core_src ) ( u_port0.entry_error[0] CLK ) ;
END NETS

END DESIGN
