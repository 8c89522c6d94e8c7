# ============================================================================
# shift.sdc : scan shift mode constraints of acq_engine
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clock ports at 20 MHz. Each port keeps a clock of
# its own, so that each chain's port registers are timed against the mean
# arrival of their own tree.
set shift_period 50.0

create_clock -name clk_shift_acq -period $shift_period [get_ports clk_acq]
create_clock -name clk_shift_fe  -period $shift_period [get_ports clk_fe]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# shift mode holds test mode on
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# the tester keeps the read-data bypass on through shift and capture
set_case_analysis 1 [get_ports test_bypass]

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
# Ports of the clk_acq domain, half the shift period
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set shift_half [expr {0.5 * $shift_period}]
set acq_edge   [at_mean_arrival clk_shift_acq]

set acq_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] cmd_tdata[*] cmd_tvalid cmd_tlast rsp_tready bist_start rst_acq_n}]
set acq_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] cmd_tready rsp_tdata[*] rsp_tvalid rsp_tlast bist_done bist_fail}]

set_input_delay  {*}$acq_edge -max $shift_half $acq_inputs
set_input_delay  {*}$acq_edge -min 0.0         $acq_inputs
set_output_delay {*}$acq_edge -max $shift_half $acq_outputs
set_output_delay {*}$acq_edge -min 0.0         $acq_outputs

# ----------------------------------------------------------------------------
# Ports of the clk_fe domain, half the shift period
# ----------------------------------------------------------------------------
set fe_edge [at_mean_arrival clk_shift_fe]

set fe_inputs [get_ports {scan_in[7] fe_i[*] fe_q[*] fe_valid rst_fe_n}]

set_input_delay  {*}$fe_edge -max $shift_half $fe_inputs
set_input_delay  {*}$fe_edge -min 0.0         $fe_inputs
set_output_delay {*}$fe_edge -max $shift_half [get_ports {scan_out[7]}]
set_output_delay {*}$fe_edge -min 0.0         [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# In test mode each reset pin drives its domain's reset pins directly, held
# by the tester and never released within a shift cycle. Each is bounded to
# one shift period, half of it taken outside, in place of a recovery check.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_acq_n rst_fe_n}]
# no removal check on the tester-held resets, as above
set_false_path -hold -from [get_ports {rst_acq_n rst_fe_n}]

# ----------------------------------------------------------------------------
# Clock crossing
# ----------------------------------------------------------------------------
# The tester's two shift clocks have no fixed phase, and no chain mixes
# them, so the only paths between them are the functional crossings of
# the sample FIFO and its reset handshake, which shift does not use.
# They keep the functional bound of one clk_acq period, that of the
# 131.072 MHz grade, so that both grades share this file.
set_max_delay 7.629 -ignore_clock_latency -from [get_clocks clk_shift_fe]  -to [get_clocks clk_shift_acq]
# and back, as above
set_max_delay 7.629 -ignore_clock_latency -from [get_clocks clk_shift_acq] -to [get_clocks clk_shift_fe]
# no hold check between the unrelated shift clocks, as above
set_false_path -hold -from [get_clocks clk_shift_fe]  -to [get_clocks clk_shift_acq]
# nor the other way, as above
set_false_path -hold -from [get_clocks clk_shift_acq] -to [get_clocks clk_shift_fe]
