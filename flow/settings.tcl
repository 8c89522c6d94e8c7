# ============================================================================
# settings.tcl : layout settings of acq_engine by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
set ::threads          [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]
set ::signal_layers    Metal2-Metal5
set ::dont_use_cells   {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set ::utilization      0.52
set ::utilization_band 0.05
set ::aspect           4.0
set ::aspect_band      0.04
set ::die_area_limit   5091000.0
set ::core_margin_x    10.08
set ::core_margin_y    11.34

# The die was sized from the synthesized area at 52% and four to one, and
# fixed at RTL freeze. A die width of 4,500 um puts each tenth of it on a
# multiple of the TopMetal1 strap pitch.
set ::core_width       4479.84
set ::core_height      1103.76
set ::macro_halo       10.0
set ::row_min_width    100.0
set ::row_gap          20.0
set ::sample_gap       60.0
set ::capture_inset    30.0
set ::capture_gap      4.8
set ::pin_layer_west   Metal3
set ::pin_layer_south  Metal4

# Each role is found by its kit macro and, where two roles share one, by
# instance name; the last number in the name numbers it within its role.
set ::macro_roles {
  capture  RM_IHPSG13_1P_512x32_c2_bm_bist  *       4
  fft      RM_IHPSG13_2P_512x32_c2_bm_bist  *fft*   4
  grid     RM_IHPSG13_2P_512x32_c2_bm_bist  *grid*  4
  twiddle  RM_IHPSG13_1P_256x32_c2_bm_bist  *       2
  code     RM_IHPSG13_1P_512x64_c2_bm_bist  *       2
}
set ::north_row        {code0 fft0 twiddle0 fft1 grid0 grid1}
set ::south_row        {code1 fft2 twiddle1 fft3 grid2 grid3}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set ::rail_width       0.44
set ::rail_via_columns 4
set ::m5_macro_width   5.0
set ::m5_macro_pitch   50.0
set ::m5_band_width    2.0
set ::m5_band_pitch    52.92
set ::m5_band_offset   13.23
set ::tm1_width        10.0
set ::tm1_pitch        100.0
set ::tap_fractions    {0.1 0.3 0.5 0.7 0.9}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set ::scan_chains      8
set ::scan_fe_chain    7
set ::scan_row_height  30.24
set ::sync_first_stage {*.stage1*}

# ----------------------------------------------------------------------------
# Test points
# ----------------------------------------------------------------------------
set ::bist_run_flag       u_mbist.hold
set ::test_mux_cell       sg13g2_mux2_1
set ::test_select_cell    sg13g2_nor2b_1
set ::test_xor_cell       sg13g2_xor2_1
set ::test_flop_cell      sg13g2_sdfrbpq_1
set ::test_tie_cells      sg13g2_tie*
set ::test_bypass_bits    832
set ::test_observed_ports 24

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set ::place_density    0.60
# The SRAM tree is planned to clock the macros this far ahead of the
# registers at the slow corner, which the read path needs at 7.629 ns.
set ::macro_clock_lead 0.75
set ::macro_clock_pin_names {A_CLK B_CLK}
set ::place_seed       1
set ::setup_margin     0.0
set ::net_tree_cells   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# One tie cell's loads lie in a square of this side, in microns.
set ::tie_reach        50.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set ::spare_mix {
  sg13g2_inv_1      1
  sg13g2_nand2_1    1
  sg13g2_nor2_1     1
  sg13g2_and2_1     1
  sg13g2_or2_1      1
  sg13g2_xor2_1     1
  sg13g2_mux2_1     1
  sg13g2_a21oi_1    1
  sg13g2_o21ai_1    1
  sg13g2_buf_1      1
  sg13g2_sdfrbpq_1  2
}
set ::spare_tie_cell   sg13g2_tielo
set ::spare_pitch      205.0
set ::spare_reach      150.0
set ::spare_clearance  20.0
set ::spare_clusters   69
# The spare flops' clocks are tied low, so they are the only unclocked
# registers that the constraint checks accept.
set ::spare_clock_pins spare_*/CLK

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set ::trunk_cell       sg13g2_buf_8
set ::trunk_spacing    400.0
set ::trunk_clearance  60.0
set ::macro_clock_tap  2
set ::tree_fanout      8
# The tree builder spends skew up to this limit on data paths. At 0.05 it
# builds the register tree as even as it can on estimates, about 45 ps.
set ::tree_max_skew    0.05
set ::tree_max_slew    0.12
set ::tree_diameter    100.0
set ::blocked_layers   {Metal2 Metal4}
set ::hold_margin      0.03

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set ::route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set ::macro_layers      {Metal2 Metal3 Metal4}
set ::gap_limit         20.0
set ::gap_reach         8.0
set ::antenna_diode     sg13g2_antennanp
set ::antenna_margin    30
set ::fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ::repair_rounds     3

