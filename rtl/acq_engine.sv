// ============================================================================
// acq_engine.sv : FFT acquisition engine, top level
// ============================================================================
module acq_engine #(
  parameter int NUM_BUTTERFLIES = 2
) (
  // main clock and reset
  input  logic        clk_acq,
  input  logic        rst_acq_n,

  // command link
  input  logic [31:0] cmd_tdata,
  input  logic        cmd_tvalid,
  input  logic        cmd_tlast,
  output logic        cmd_tready,

  // response link
  output logic [31:0] rsp_tdata,
  output logic        rsp_tvalid,
  output logic        rsp_tlast,
  input  logic        rsp_tready,

  // front-end clock, reset and samples
  input  logic        clk_fe,
  input  logic        rst_fe_n,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  input  logic        fe_valid,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

endmodule
