// ============================================================================
// event_counter.sv : 32-bit counter in two registered halves
// ============================================================================
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  // The carry into the upper half is known a cycle ahead from the lower half,
  // so neither half carries across more than 16 bits and the count never
  // shows a half-updated value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low      <= '0;
      high     <= '0;
      low_full <= 1'b0;
    end else if (clear) begin
      low      <= '0;
      high     <= '0;
      low_full <= 1'b0;
    end else if (increment) begin
      low      <= low + 16'd1;
      low_full <= (low == 16'hFFFE);
      if (low_full) begin
        high <= high + 16'd1;
      end
    end
  end

  assign count = {high, low};

endmodule
