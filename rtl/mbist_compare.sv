// ============================================================================
// mbist_compare.sv : BIST read comparator at one macro port
// ============================================================================
module mbist_compare #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  // aligned with the operation at the macro's BIST pins
  input  logic             check,
  input  logic             expect_bit,
  // output of the flops at the macro's data pins
  input  logic [WIDTH-1:0] rdata_q,
  output logic             fail
);

  logic check_d1;
  logic check_d2;
  logic expect_d1;
  logic expect_d2;

  // read data reaches the pin flops two cycles after the operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_d1  <= 1'b0;
      check_d2  <= 1'b0;
      expect_d1 <= 1'b0;
      expect_d2 <= 1'b0;
    end else begin
      check_d1  <= check;
      check_d2  <= check_d1;
      expect_d1 <= expect_bit;
      expect_d2 <= expect_d1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (check_d2 && (rdata_q != {WIDTH{expect_d2}})) begin
      fail <= 1'b1;
    end
  end

endmodule
