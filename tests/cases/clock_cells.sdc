# ============================================================================
# clock_cells.sdc : clocks of the small clock-cell layout
# ============================================================================
create_clock -name clk_acq -period 8.566  [get_ports clk_acq]
create_clock -name clk_fe  -period 61.035 [get_ports clk_fe]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
