# ============================================================================
# func.sdc : functional mode constraints of acq_engine
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# clk_acq period of each grade. The layout is closed at 131.072 MHz, the
# grade that a run gets unless ACQ_GRADE names the other.
set acq_grades {131.072 7.629 116.736 8.566}
set acq_grade  [expr {[info exists ::env(ACQ_GRADE)] ? $::env(ACQ_GRADE) : "131.072"}]
set acq_period [dict get $acq_grades $acq_grade]
set fe_period  61.035

create_clock -name clk_acq -period $acq_period [get_ports clk_acq]
create_clock -name clk_fe  -period $fe_period  [get_ports clk_fe]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# functional mode holds the test controls low
set_case_analysis 0 [get_ports test_mode]
# scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]
# read-data bypass off, every macro output reaches its logic
set_case_analysis 0 [get_ports test_bypass]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Command and response links (clk_acq)
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set link_inputs  [get_ports {cmd_tdata[*] cmd_tvalid cmd_tlast rsp_tready}]
set link_outputs [get_ports {cmd_tready rsp_tdata[*] rsp_tvalid rsp_tlast}]
set acq_edge     [at_mean_arrival clk_acq]

set_input_delay  {*}$acq_edge -max 3.7 $link_inputs
set_input_delay  {*}$acq_edge -min 0.0 $link_inputs
set_output_delay {*}$acq_edge -max 3.7 $link_outputs
set_output_delay {*}$acq_edge -min 0.0 $link_outputs

# ----------------------------------------------------------------------------
# Sample port (clk_fe)
# ----------------------------------------------------------------------------
set fe_edge [at_mean_arrival clk_fe]

set_input_delay {*}$fe_edge -max 30.0 [get_ports {fe_i[*] fe_q[*] fe_valid}]
set_input_delay {*}$fe_edge -min 0.0  [get_ports {fe_i[*] fe_q[*] fe_valid}]

# ----------------------------------------------------------------------------
# Test ports, half the period of their clock
# ----------------------------------------------------------------------------
set acq_half [expr {0.5 * $acq_period}]
set fe_half  [expr {0.5 * $fe_period}]

set acq_test_inputs  [get_ports {bist_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set acq_test_outputs [get_ports {bist_done bist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$acq_edge -max $acq_half $acq_test_inputs
set_input_delay  {*}$acq_edge -min 0.0       $acq_test_inputs
set_output_delay {*}$acq_edge -max $acq_half $acq_test_outputs
set_output_delay {*}$acq_edge -min 0.0       $acq_test_outputs

set_input_delay  {*}$fe_edge -max $fe_half [get_ports {scan_in[7]}]
set_input_delay  {*}$fe_edge -min 0.0      [get_ports {scan_in[7]}]
set_output_delay {*}$fe_edge -max $fe_half [get_ports {scan_out[7]}]
set_output_delay {*}$fe_edge -min 0.0      [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set_input_delay {*}$acq_edge -max $acq_half [get_ports rst_acq_n]
set_input_delay {*}$acq_edge -min 0.0       [get_ports rst_acq_n]
set_input_delay {*}$fe_edge  -max $fe_half  [get_ports rst_fe_n]
set_input_delay {*}$fe_edge  -min 0.0       [get_ports rst_fe_n]

# The resets are asserted asynchronously and released through a reset
# synchronizer, so their recovery to either clock is no real check. Each is
# bounded instead to one period of its own clock, half of it taken outside.
set_max_delay $acq_period -ignore_clock_latency -from [get_ports rst_acq_n]
# rst_fe_n bounded to one clk_fe period, as above
set_max_delay $fe_period  -ignore_clock_latency -from [get_ports rst_fe_n]
# no removal check on the asynchronous resets, as above
set_false_path -hold -from [get_ports {rst_acq_n rst_fe_n}]

# ----------------------------------------------------------------------------
# Clock crossing
# ----------------------------------------------------------------------------
# clk_fe and clk_acq are asynchronous. The sample FIFO passes Gray-coded
# pointers through two-flop synchronizers, and its data words are read
# only after their pointer has been synchronized. The reset handshake
# crosses the same way. Each crossing path is held to one clk_acq period
# so that no two pointer bits arrive more than a cycle apart and the data
# settle before the pointer that announces them.
set_max_delay $acq_period -ignore_clock_latency -from [get_clocks clk_fe]  -to [get_clocks clk_acq]
# the read pointer and the reset acknowledge back to clk_fe, as above
set_max_delay $acq_period -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk_fe]
# no hold check between the asynchronous clocks, as above
set_false_path -hold -from [get_clocks clk_fe]  -to [get_clocks clk_acq]
# nor the other way, as above
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_fe]
