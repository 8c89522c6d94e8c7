// ============================================================================
// twiddle_table.sv : eighth-wave twiddle lookup with octant mapping
// ============================================================================
module twiddle_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mode_forward,

  // lookup, k in cycle -1, factors in cycle 3
  input  logic        lookup,
  input  logic [9:0]  k,
  output logic [15:0] twiddle_cos,
  output logic [15:0] twiddle_sin,
  output logic        twiddle_unit,

  // table load, words m - 1 hold twiddle m
  input  logic        load_en,
  input  logic [7:0]  load_addr,
  input  logic [31:0] load_data,

  // macro pins
  output logic        mem_en,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_wdata,
  input  logic [31:0] mem_rdata,
  output logic [31:0] mem_rdata_q
);

  // ==========================================================================
  // Octant mapping, cycle -1
  // ==========================================================================

  // k = 0 and k = 512 are exact and never read the table: the factors
  // become the unit values 1 and 0 and the butterfly skips its shift.
  logic       exact;
  logic       exact_sin;
  logic       swap;
  logic       negate_cos;
  logic [7:0] index;

  always_comb begin
    exact      = (k == 10'd0) || (k == 10'd512);
    exact_sin  = (k == 10'd512);
    swap       = 1'b0;
    negate_cos = 1'b0;
    if (k <= 10'd256) begin
      index = 8'(k - 10'd1);
    end else if (k < 10'd512) begin
      index = 8'(10'd511 - k);
      swap  = 1'b1;
    end else if (k <= 10'd768) begin
      index      = 8'(k - 10'd513);
      swap       = 1'b1;
      negate_cos = 1'b1;
    end else begin
      index      = 8'(10'd1023 - k);
      negate_cos = 1'b1;
    end
  end

  // ==========================================================================
  // Macro pins, cycle 0
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_en <= load_en || (lookup && !exact);
      mem_we <= load_en;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr  <= load_en ? load_addr : index;
    // bit 15 of each half is ignored, since table values lie below 32,768
    mem_wdata <= {1'b0, load_data[30:16], 1'b0, load_data[14:0]};
  end

  // ==========================================================================
  // Read data and factors
  // ==========================================================================

  logic [2:0] exact_d;
  logic [2:0] exact_sin_d;
  logic [2:0] swap_d;
  logic [2:0] negate_cos_d;

  always_ff @(posedge clk) begin
    exact_d      <= {exact_d[1:0], exact};
    exact_sin_d  <= {exact_sin_d[1:0], exact_sin};
    swap_d       <= {swap_d[1:0], swap};
    negate_cos_d <= {negate_cos_d[1:0], negate_cos};
    mem_rdata_q  <= mem_rdata;
  end

  // the forward transform multiplies by c - j s, so its sine is negated here
  logic signed [15:0] table_cos;
  logic signed [15:0] table_sin;
  logic signed [15:0] octant_cos;
  logic signed [15:0] octant_sin;

  always_comb begin
    table_cos = swap_d[2] ? mem_rdata_q[15:0] : mem_rdata_q[31:16];
    table_sin = swap_d[2] ? mem_rdata_q[31:16] : mem_rdata_q[15:0];
    if (exact_d[2]) begin
      table_cos = exact_sin_d[2] ? 16'sd0 : 16'sd1;
      table_sin = exact_sin_d[2] ? 16'sd1 : 16'sd0;
    end
    octant_cos = negate_cos_d[2] ? -table_cos : table_cos;
    octant_sin = mode_forward ? -table_sin : table_sin;
  end

  always_ff @(posedge clk) begin
    twiddle_cos  <= octant_cos;
    twiddle_sin  <= octant_sin;
    twiddle_unit <= exact_d[2];
  end

endmodule
