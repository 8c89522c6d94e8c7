// ============================================================================
// carrier_nco.sv : capture read and carrier wipe, four samples a cycle
// ============================================================================
module carrier_nco (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             active,

  // bin state
  input  logic             clear,
  input  logic [31:0]      freq,
  input  logic [1:0]       block,

  // load group in cycle 1, wiped points in cycle 8
  input  logic             group_valid,
  input  logic [8:0]       group,
  output logic [3:0][31:0] points,

  // capture read, data in the third cycle after the enable
  output logic             cap_rd_en,
  output logic [9:0]       cap_rd_addr,
  input  logic [31:0]      cap_rd_data
);

  logic data_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // ==========================================================================
  // Wipe table
  // ==========================================================================

  // quarter wave of round(4095 cos(2 pi t / 64)), rounded half away from zero,
  // and three times it
  function automatic logic [13:0] quarter_cos(input logic [4:0] index, input logic triple);
    logic [11:0] value;
    case (index)
      5'd0:  value = 12'd4095;
      5'd1:  value = 12'd4075;
      5'd2:  value = 12'd4016;
      5'd3:  value = 12'd3919;
      5'd4:  value = 12'd3783;
      5'd5:  value = 12'd3611;
      5'd6:  value = 12'd3405;
      5'd7:  value = 12'd3165;
      5'd8:  value = 12'd2896;
      5'd9:  value = 12'd2598;
      5'd10: value = 12'd2275;
      5'd11: value = 12'd1930;
      5'd12: value = 12'd1567;
      5'd13: value = 12'd1189;
      5'd14: value = 12'd799;
      5'd15: value = 12'd401;
      default: value = 12'd0;
    endcase
    return triple ? 14'(value) + 14'({value, 1'b0}) : 14'(value);
  endfunction

  // magnitude of the table value times a sample of sign and magnitude
  // code (+1, +3, -1, -3), and the sign of the product
  function automatic logic [13:0] term_magnitude(input logic code_magnitude, input logic [4:0] phase_low);
    logic [4:0] offset;
    offset = {1'b0, phase_low[3:0]};
    if (phase_low[4]) begin
      offset = 5'd16 - offset;
    end
    return quarter_cos(offset, code_magnitude);
  endfunction

  function automatic logic term_negative(input logic code_sign, input logic [1:0] quadrant);
    return code_sign ^ quadrant[1] ^ quadrant[0];
  endfunction

  // ==========================================================================
  // Capture read, cycle 2
  // ==========================================================================

  logic [5:2] valid_d;
  logic [6:2] half_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_rd_en <= 1'b0;
      valid_d   <= '0;
    end else begin
      cap_rd_en <= group_valid && !group[0];
      valid_d   <= {valid_d[4:2], group_valid};
    end
  end

  always_ff @(posedge clk) begin
    cap_rd_addr <= {block, group[8:1]};
    half_d      <= {half_d[5:2], group[0]};
  end

  // ==========================================================================
  // Phase and capture word, cycle 5
  // ==========================================================================

  logic [31:0]     phase;
  logic [31:0]     freq_triple;
  logic [31:0]     capture_word;
  logic [3:0][5:0] phase_index;

  always_ff @(posedge data_clk) begin
    if (clear) begin
      phase       <= 32'd0;
      freq_triple <= freq + (freq << 1);
    end else if (valid_d[5]) begin
      phase <= phase + (freq << 2);
    end
    if (valid_d[5] && !half_d[5]) begin
      capture_word <= cap_rd_data;
    end
    phase_index[0] <= phase[31:26];
    phase_index[1] <= 6'((phase + freq) >> 26);
    phase_index[2] <= 6'((phase + (freq << 1)) >> 26);
    phase_index[3] <= 6'((phase + freq_triple) >> 26);
  end

  // ==========================================================================
  // Table lookup and sample terms, cycle 6
  // ==========================================================================

  // sample bits are {I[1:0], Q[1:0]}, and sin(2 pi t / 64) = cos(2 pi (t - 16) / 64)
  logic [15:0]      samples;
  logic [3:0][5:0]  sine_index;
  logic [3:0][1:0]  i_code;
  logic [3:0][1:0]  q_code;
  logic [3:0][13:0] i_cos_q;
  logic [3:0][13:0] q_sin_q;
  logic [3:0][13:0] q_cos_q;
  logic [3:0][13:0] i_sin_q;
  logic [3:0][3:0]  negative_q;

  assign samples = half_d[6] ? capture_word[31:16] : capture_word[15:0];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      sine_index[l] = phase_index[l] - 6'd16;
      i_code[l]     = samples[4*l+2 +: 2];
      q_code[l]     = samples[4*l +: 2];
    end
  end

  always_ff @(posedge data_clk) begin
    for (int l = 0; l < 4; l++) begin
      i_cos_q[l]       <= term_magnitude(i_code[l][0], phase_index[l][4:0]);
      q_sin_q[l]       <= term_magnitude(q_code[l][0], sine_index[l][4:0]);
      q_cos_q[l]       <= term_magnitude(q_code[l][0], phase_index[l][4:0]);
      i_sin_q[l]       <= term_magnitude(i_code[l][0], sine_index[l][4:0]);
      negative_q[l][0] <= term_negative(i_code[l][1], phase_index[l][5:4]);
      negative_q[l][1] <= term_negative(q_code[l][1], sine_index[l][5:4]);
      negative_q[l][2] <= term_negative(q_code[l][1], phase_index[l][5:4]);
      negative_q[l][3] <= !term_negative(i_code[l][1], sine_index[l][5:4]);
    end
  end

  // ==========================================================================
  // Wipe, cycle 7
  // ==========================================================================

  // Each term is negated as its inverse plus one, so a sum of two signed
  // terms takes a single adder with up to two carries in.
  function automatic logic [15:0] signed_sum(input logic [13:0] first, input logic first_negative,
                                             input logic [13:0] second, input logic second_negative);
    logic [15:0] first_bits;
    logic [15:0] second_bits;
    first_bits  = {2'b00, first} ^ {16{first_negative}};
    second_bits = {2'b00, second} ^ {16{second_negative}};
    return first_bits + second_bits + 16'(first_negative) + 16'(second_negative);
  endfunction

  always_ff @(posedge data_clk) begin
    for (int l = 0; l < 4; l++) begin
      points[l][31:16] <= signed_sum(i_cos_q[l], negative_q[l][0], q_sin_q[l], negative_q[l][1]);
      points[l][15:0]  <= signed_sum(q_cos_q[l], negative_q[l][2], i_sin_q[l], negative_q[l][3]);
    end
  end

endmodule
