// ============================================================================
// butterfly.sv : radix-2 butterfly, complex product and magnitude
// ============================================================================
module butterfly (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        active,

  // phase, constant while the pipeline is in use
  input  logic        mode_forward,
  input  logic        mode_product,
  input  logic        mode_inverse,
  input  logic        mode_magnitude,
  input  logic        scale_stage,

  // cycle 3 operands, {real, imaginary}
  input  logic [31:0] point_a,
  input  logic [31:0] point_b,
  input  logic [15:0] twiddle_cos,
  input  logic [15:0] twiddle_sin,
  input  logic        twiddle_unit,
  input  logic [15:0] code_real,
  input  logic [15:0] code_imag,

  // cycle 8 results, complex points or two squared magnitudes
  output logic [31:0] result_a,
  output logic [31:0] result_b
);

  logic data_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic signed [15:0] sat16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'sd32767;
    end else if (value < -34'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // ==========================================================================
  // Cycle 3: pre-add and operand select
  // ==========================================================================

  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic signed [17:0] sum_real;
  logic signed [17:0] sum_imag;
  logic signed [17:0] difference_real;
  logic signed [17:0] difference_imag;
  logic signed [15:0] half_sum_real;
  logic signed [15:0] half_sum_imag;
  logic signed [15:0] half_difference_real;
  logic signed [15:0] half_difference_imag;
  logic signed [15:0] operand_real;
  logic signed [15:0] operand_imag;
  logic signed [15:0] factor_cos;
  logic signed [15:0] factor_sin;

  assign a_real = point_a[31:16];
  assign a_imag = point_a[15:0];
  assign b_real = point_b[31:16];
  assign b_imag = point_b[15:0];

  // (a + b + 1) >> 1 always fits in 16 bits
  assign sum_real             = 18'(a_real) + 18'(b_real) + 18'sd1;
  assign sum_imag             = 18'(a_imag) + 18'(b_imag) + 18'sd1;
  assign difference_real      = 18'(a_real) - 18'(b_real) + 18'sd1;
  assign difference_imag      = 18'(a_imag) - 18'(b_imag) + 18'sd1;
  assign half_sum_real        = 16'(sum_real >>> 1);
  assign half_sum_imag        = 16'(sum_imag >>> 1);
  assign half_difference_real = sat16(34'(difference_real >>> 1));
  assign half_difference_imag = sat16(34'(difference_imag >>> 1));

  always_comb begin
    operand_real = a_real;
    operand_imag = a_imag;
    if (mode_forward) begin
      operand_real = half_difference_real;
      operand_imag = half_difference_imag;
    end else if (mode_inverse) begin
      operand_real = b_real;
      operand_imag = b_imag;
    end
  end

  assign factor_cos = mode_product ? code_real : twiddle_cos;
  assign factor_sin = mode_product ? code_imag : twiddle_sin;

  logic [3:0][15:0] left_q;
  logic [3:0][15:0] right_q;
  logic [31:0]      carry_q3;
  logic             unit_q3;

  // real = x_r c - x_i s, imaginary = x_i c + x_r s, or four squares
  always_ff @(posedge data_clk) begin
    if (mode_magnitude) begin
      left_q[0]  <= a_real;
      right_q[0] <= a_real;
      left_q[1]  <= a_imag;
      right_q[1] <= a_imag;
      left_q[2]  <= b_real;
      right_q[2] <= b_real;
      left_q[3]  <= b_imag;
      right_q[3] <= b_imag;
    end else begin
      left_q[0]  <= operand_real;
      right_q[0] <= factor_cos;
      left_q[1]  <= operand_imag;
      right_q[1] <= factor_sin;
      left_q[2]  <= operand_imag;
      right_q[2] <= factor_cos;
      left_q[3]  <= operand_real;
      right_q[3] <= factor_sin;
    end
    carry_q3 <= mode_forward ? {half_sum_real, half_sum_imag} : point_a;
    unit_q3  <= twiddle_unit && (mode_forward || mode_inverse);
  end

  // ==========================================================================
  // Cycle 4: partial products
  // ==========================================================================

  // The multiply is split by the upper and lower byte of the right operand
  // so that each half fits in one cycle at the slow corner.
  logic [3:0][23:0] partial_high_q;
  logic [3:0][24:0] partial_low_q;
  logic [31:0]      carry_q4;
  logic             unit_q4;

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 4; i++) begin
      partial_high_q[i] <= 24'($signed(left_q[i]) * $signed(right_q[i][15:8]));
      partial_low_q[i]  <= 25'($signed(left_q[i]) * $signed({1'b0, right_q[i][7:0]}));
    end
    carry_q4 <= carry_q3;
    unit_q4  <= unit_q3;
  end

  // the inverse rounding term joins a here, so the post-add needs one adder
  logic signed [16:0] round_real_q5;
  logic signed [16:0] round_imag_q5;

  always_ff @(posedge data_clk) begin
    round_real_q5 <= 17'($signed(carry_q4[31:16])) + 17'(scale_stage);
    round_imag_q5 <= 17'($signed(carry_q4[15:0])) + 17'(scale_stage);
  end

  // ==========================================================================
  // Cycle 5: products combined, with rounding
  // ==========================================================================

  // Both products of a component and the rounding term go through one
  // carry-save tree and one carry-propagate add. A subtracted product
  // enters inverted, and 257 makes up the two's complement of both parts.
  logic               subtract_real;
  logic signed [33:0] correction_real;
  logic signed [33:0] rounding;
  logic signed [33:0] real_high_0;
  logic signed [33:0] real_low_0;
  logic signed [33:0] real_high_1;
  logic signed [33:0] real_low_1;
  logic signed [33:0] imag_high_0;
  logic signed [33:0] imag_low_0;
  logic signed [33:0] imag_high_1;
  logic signed [33:0] imag_low_1;
  logic signed [33:0] combined_real_q;
  logic signed [33:0] combined_imag_q;
  logic [31:0]        carry_q5;
  logic               unit_q5;

  assign subtract_real   = !mode_magnitude;
  assign correction_real = subtract_real ? 34'sd257 : 34'sd0;

  // the rounding constant goes on each component once
  assign rounding = (unit_q4 || mode_magnitude) ? 34'sd0 : 34'sd16384;

  assign real_high_0 = 34'($signed(partial_high_q[0])) <<< 8;
  assign real_low_0  = 34'($signed(partial_low_q[0]));
  assign real_high_1 = 34'($signed(partial_high_q[1] ^ {24{subtract_real}})) <<< 8;
  assign real_low_1  = 34'($signed(partial_low_q[1] ^ {25{subtract_real}}));
  assign imag_high_0 = 34'($signed(partial_high_q[2])) <<< 8;
  assign imag_low_0  = 34'($signed(partial_low_q[2]));
  assign imag_high_1 = 34'($signed(partial_high_q[3])) <<< 8;
  assign imag_low_1  = 34'($signed(partial_low_q[3]));

  always_ff @(posedge data_clk) begin
    combined_real_q <= real_high_0 + real_low_0 + real_high_1 + real_low_1 + rounding + correction_real;
    combined_imag_q <= imag_high_0 + imag_low_0 + imag_high_1 + imag_low_1 + rounding;
    carry_q5        <= carry_q4;
    unit_q5         <= unit_q4;
  end

  // ==========================================================================
  // Cycle 6: shift and saturate
  // ==========================================================================

  logic signed [15:0] rotated_real;
  logic signed [15:0] rotated_imag;
  logic [31:0]        rotated_q;
  logic [31:0]        square_b_q;
  logic [31:0]        carry_q6;
  logic signed [16:0] round_real_q6;
  logic signed [16:0] round_imag_q6;

  // exact twiddles use unit factors and skip the Q1.15 shift
  assign rotated_real = unit_q5 ? sat16(combined_real_q) : sat16(combined_real_q >>> 15);
  assign rotated_imag = unit_q5 ? sat16(combined_imag_q) : sat16(combined_imag_q >>> 15);

  always_ff @(posedge data_clk) begin
    rotated_q     <= mode_magnitude ? combined_real_q[31:0] : {rotated_real, rotated_imag};
    square_b_q    <= combined_imag_q[31:0];
    carry_q6      <= carry_q5;
    round_real_q6 <= round_real_q5;
    round_imag_q6 <= round_imag_q5;
  end

  // ==========================================================================
  // Cycle 7: post-add and scaling
  // ==========================================================================

  logic signed [15:0] turned_real;
  logic signed [15:0] turned_imag;
  logic signed [17:0] plus_real;
  logic signed [17:0] plus_imag;
  logic signed [17:0] minus_real;
  logic signed [17:0] minus_imag;
  logic [31:0]        inverse_a;
  logic [31:0]        inverse_b;

  assign turned_real = rotated_q[31:16];
  assign turned_imag = rotated_q[15:0];
  assign plus_real   = 18'(round_real_q6) + 18'(turned_real);
  assign plus_imag   = 18'(round_imag_q6) + 18'(turned_imag);
  assign minus_real  = 18'(round_real_q6) - 18'(turned_real);
  assign minus_imag  = 18'(round_imag_q6) - 18'(turned_imag);

  always_comb begin
    if (scale_stage) begin
      inverse_a = {16'(plus_real >>> 1), 16'(plus_imag >>> 1)};
      inverse_b = {sat16(34'(minus_real >>> 1)), sat16(34'(minus_imag >>> 1))};
    end else begin
      inverse_a = {sat16(34'(plus_real)), sat16(34'(plus_imag))};
      inverse_b = {sat16(34'(minus_real)), sat16(34'(minus_imag))};
    end
  end

  always_ff @(posedge data_clk) begin
    if (mode_inverse) begin
      result_a <= inverse_a;
      result_b <= inverse_b;
    end else if (mode_forward) begin
      result_a <= carry_q6;
      result_b <= rotated_q;
    end else begin
      result_a <= rotated_q;
      result_b <= square_b_q;
    end
  end

endmodule
