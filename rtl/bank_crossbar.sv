// ============================================================================
// bank_crossbar.sv : FFT bank read and write crossbars
// ============================================================================
module bank_crossbar #(
  parameter int NUM_BUTTERFLIES = 2
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                active,

  // read side, cycle 2 to cycle 3
  input  logic [3:0][31:0]                    bank_data,
  input  logic [2*NUM_BUTTERFLIES-1:0][1:0]   rd_select,
  output logic [2*NUM_BUTTERFLIES-1:0][31:0]  port_data,

  // write side, cycle 8 to the bank pins in cycle 9
  input  logic [3:0][31:0]                    source_data,
  input  logic [3:0][1:0]                     wr_select,
  output logic [3:0][31:0]                    wr_data
);

  logic data_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // read crossbar and transport
  always_ff @(posedge data_clk) begin
    for (int r = 0; r < 2 * NUM_BUTTERFLIES; r++) begin
      port_data[r] <= bank_data[rd_select[r]];
    end
  end

  // write crossbar into the data pins
  always_ff @(posedge data_clk) begin
    for (int k = 0; k < 4; k++) begin
      wr_data[k] <= source_data[wr_select[k]];
    end
  end

endmodule
