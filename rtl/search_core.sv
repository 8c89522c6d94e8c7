// ============================================================================
// search_core.sv : transform, correlation and grid datapath
// ============================================================================
module search_core #(
  parameter int NUM_BUTTERFLIES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // run control, sampled with start while idle
  input  logic         start,
  input  logic         monitor,
  input  logic [31:0]  freq_first,
  input  logic [31:0]  freq_step,
  input  logic [7:0]   num_bins,
  input  logic [2:0]   num_blocks,
  input  logic [10:0]  exclusion,
  input  logic [10:0]  ifft_scale,
  input  logic [7:0]   threshold,
  output logic         busy,
  output logic         done,

  // capture read, data three cycles after cap_rd_en
  output logic         cap_rd_en,
  output logic [9:0]   cap_rd_addr,
  input  logic [31:0]  cap_rd_data,

  // table loads
  input  logic         tw_wr_en,
  input  logic [7:0]   tw_wr_addr,
  input  logic [31:0]  tw_wr_data,
  input  logic         cs_wr_en,
  input  logic [10:0]  cs_wr_addr,
  input  logic [31:0]  cs_wr_data,

  // grid readback while idle
  input  logic         grid_rd_en,
  input  logic [10:0]  grid_rd_addr,
  output logic         grid_rd_valid,
  output logic [31:0]  grid_rd_data,

  // search result, held from done until the next start
  output logic [10:0]  res_delay,
  output logic [7:0]   res_bin,
  output logic [31:0]  res_peak,
  output logic [31:0]  res_runner,
  output logic [15:0]  res_ratio,
  output logic         res_zero,
  output logic [31:0]  res_freq,

  // monitor result, held from done until the next start
  output logic [31:0]  mon_mean,
  output logic [11:0]  mon_count,
  output logic [3:0]   mon_entries,
  output logic [87:0]  mon_bins,
  output logic [255:0] mon_powers,

  // memory BIST bus, registered once here before the macros
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic         bist_port,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [11:0]  bist_fail
);

endmodule
