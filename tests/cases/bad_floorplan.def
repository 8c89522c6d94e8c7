VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4400000 1500000 ) ;

COMPONENTS 20 ;
    - u_cs0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1297320 ) N ;
    - u_fft0 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 844800 1268890 ) FS ;
    - u_tw0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1550400 1369880 ) N ;
    - u_fft1 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1987200 1268890 ) N ;
    - u_grid0 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2692800 1268890 ) N ;
    - u_grid1 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 3398400 1268890 ) N ;
    - u_cs1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_fft2 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 844800 11340 ) FS ;
    - u_tw1 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1550400 11340 ) FS ;
    - u_fft3 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1987200 11340 ) FS ;
    - u_grid2 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2692800 11340 ) FS ;
    - u_grid3 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 3398400 11340 ) FS ;
    - u_cap0 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 40320 752400 ) FS ;
    - u_cap1 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 461760 752400 ) FS ;
    - u_cap2 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 40320 556260 ) N ;
    - u_cap3 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 461760 556260 ) N ;
    - u_buf sg13g2_buf_1 + PLACED ( 900000 1260000 ) N ;
    - u_flop_a sg13g2_sdfrbpq_1 + PLACED ( 1000000 400000 ) N ;
    - u_flop_b sg13g2_sdfrbpq_1 + PLACED ( 1100000 400000 ) N ;
    - u_flop_c sg13g2_sdfrbpq_1 + PLACED ( 1200000 400000 ) N ;
END COMPONENTS

PINS 20 ;
    - clk_acq + NET clk_acq + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 300000 ) N ;
    - clk_fe + NET clk_fe + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -70 -70 ) ( 70 70 ) + PLACED ( 820000 70 ) N ;
    - cmd_tvalid + NET cmd_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -70 -70 ) ( 70 70 ) + PLACED ( 2000000 1499930 ) N ;
    - fe_valid + NET fe_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 310000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 320000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 321000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 322000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 323000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 324000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 325000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 326000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 327000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 330000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 331000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 332000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 333000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 334000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 335000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 336000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 337000 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 2000 ( 100000 750000 ) ( 4300000 * )
      NEW TopMetal1 10000 ( 440000 100000 ) ( * 1400000 )
      NEW TopMetal1 10000 ( 1340000 100000 ) ( * 1400000 )
      NEW TopMetal1 10000 ( 2240000 100000 ) ( * 1400000 )
      NEW TopMetal1 10000 ( 3040000 100000 ) ( * 1400000 )
      NEW TopMetal1 10000 ( 3940000 100000 ) ( * 1400000 ) ;
END SPECIALNETS

NETS 9 ;
    - clk_acq ( PIN clk_acq ) ( u_flop_a CLK ) ( u_flop_b CLK ) ;
    - clk_fe ( PIN clk_fe ) ( u_flop_c CLK ) ;
    - cmd_tvalid ( PIN cmd_tvalid ) ( u_flop_c D ) ;
    - fe_valid ( PIN fe_valid ) ( u_buf A ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_b SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop_b Q ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_flop_a SCD ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_flop_a Q ) ;
    - buffered ( u_buf X ) ( u_flop_a D ) ;
END NETS

END DESIGN
