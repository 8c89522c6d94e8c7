VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4474080 1137780 ) ;

ROW ROW_0 CoreSite 10080 11340 N DO 9279 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 9279 BY 1 STEP 480 0 ;
ROW ROW_294 CoreSite 10080 1122660 FS DO 9279 BY 1 STEP 480 0 ;

COMPONENTS 6 ;
    - clkbuf_root sg13g2_buf_8 + PLACED ( 500160 11340 ) N ;
    - u_gates\[0\].u_cell sg13g2_slgcp_1 + PLACED ( 600000 11340 ) N ;
    - u_acq_a sg13g2_dfrbpq_1 + PLACED ( 700320 11340 ) N ;
    - u_acq_b sg13g2_dfrbpq_1 + PLACED ( 800160 11340 ) N ;
    - u_acq_c sg13g2_dfrbpq_1 + PLACED ( 900000 15120 ) FS ;
    - u_fe_a sg13g2_dfrbpq_1 + PLACED ( 1000320 15120 ) FS ;
END COMPONENTS

PINS 5 ;
    - clk_acq + NET clk_acq + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -240 -240 ) ( 240 240 )
        + PLACED ( 240 568890 ) N ;
    - clk_fe + NET clk_fe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -240 -240 ) ( 240 240 )
        + PLACED ( 1100160 240 ) N ;
    - rst_acq_n + NET rst_acq_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -240 -240 ) ( 240 240 )
        + PLACED ( 240 575790 ) N ;
    - rst_fe_n + NET rst_fe_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -240 -240 ) ( 240 240 )
        + PLACED ( 1120320 240 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -240 -240 ) ( 240 240 )
        + PLACED ( 240 582690 ) N ;
END PINS

NETS 9 ;
    - clk_acq ( PIN clk_acq ) ( clkbuf_root A ) ;
    - clk_acq_root ( clkbuf_root X ) ( u_gates\[0\].u_cell CLK ) ( u_acq_a CLK ) ( u_acq_c CLK ) ;
    - clk_acq_gated ( u_gates\[0\].u_cell GCLK ) ( u_acq_b CLK ) ;
    - enable ( u_acq_a Q ) ( u_gates\[0\].u_cell GATE ) ( u_acq_b D ) ;
    - loop ( u_acq_b Q ) ( u_acq_a D ) ( u_acq_c D ) ;
    - clk_fe ( PIN clk_fe ) ( u_fe_a CLK ) ;
    - rst_acq_n ( PIN rst_acq_n ) ( u_acq_a RESET_B ) ( u_acq_b RESET_B ) ( u_acq_c RESET_B ) ;
    - rst_fe_n ( PIN rst_fe_n ) ( u_fe_a RESET_B ) ;
    - scan_en ( PIN scan_en ) ( u_gates\[0\].u_cell SCE ) ( u_fe_a D ) ;
END NETS

END DESIGN
