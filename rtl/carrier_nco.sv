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

  // quarter wave of round(4095 cos(2 pi t / 64)), rounded half away from zero
  function automatic logic [11:0] quarter_cos(input logic [4:0] index);
    case (index)
      5'd0:    return 12'd4095;
      5'd1:    return 12'd4075;
      5'd2:    return 12'd4016;
      5'd3:    return 12'd3919;
      5'd4:    return 12'd3783;
      5'd5:    return 12'd3611;
      5'd6:    return 12'd3405;
      5'd7:    return 12'd3165;
      5'd8:    return 12'd2896;
      5'd9:    return 12'd2598;
      5'd10:   return 12'd2275;
      5'd11:   return 12'd1930;
      5'd12:   return 12'd1567;
      5'd13:   return 12'd1189;
      5'd14:   return 12'd799;
      5'd15:   return 12'd401;
      default: return 12'd0;
    endcase
  endfunction

  function automatic logic signed [14:0] wipe_cos_triple(input logic [5:0] phase_index);
    logic [11:0] magnitude;
    logic [4:0]  offset;
    logic [13:0] triple;
    offset    = {1'b0, phase_index[3:0]};
    magnitude = phase_index[4] ? quarter_cos(5'd16 - offset) : quarter_cos(offset);
    triple    = 14'(magnitude) + 14'({magnitude, 1'b0});
    if (phase_index[5] ^ phase_index[4]) begin
      return -$signed({1'b0, triple});
    end
    return $signed({1'b0, triple});
  endfunction

  function automatic logic signed [12:0] wipe_cos(input logic [5:0] phase_index);
    logic [11:0] magnitude;
    logic [4:0]  offset;
    offset    = {1'b0, phase_index[3:0]};
    magnitude = phase_index[4] ? quarter_cos(5'd16 - offset) : quarter_cos(offset);
    if (phase_index[5] ^ phase_index[4]) begin
      return -$signed({1'b0, magnitude});
    end
    return $signed({1'b0, magnitude});
  endfunction

  // table value times a sample of sign and magnitude code (+1, +3, -1, -3)
  function automatic logic signed [15:0] sample_times(input logic [1:0] code, input logic [5:0] phase_index);
    logic signed [15:0] value;
    value = 16'(wipe_cos(phase_index));
    if (code[0]) begin
      value = 16'(wipe_cos_triple(phase_index));
    end
    return code[1] ? -value : value;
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
  logic [15:0]             samples;
  logic [3:0][5:0]         sine_index;
  logic signed [3:0][15:0] i_cos_q;
  logic signed [3:0][15:0] q_sin_q;
  logic signed [3:0][15:0] q_cos_q;
  logic signed [3:0][15:0] i_sin_q;

  assign samples = half_d[6] ? capture_word[31:16] : capture_word[15:0];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      sine_index[l] = phase_index[l] - 6'd16;
    end
  end

  always_ff @(posedge data_clk) begin
    for (int l = 0; l < 4; l++) begin
      i_cos_q[l] <= sample_times(samples[4*l+2 +: 2], phase_index[l]);
      q_sin_q[l] <= sample_times(samples[4*l +: 2], sine_index[l]);
      q_cos_q[l] <= sample_times(samples[4*l +: 2], phase_index[l]);
      i_sin_q[l] <= sample_times(samples[4*l+2 +: 2], sine_index[l]);
    end
  end

  // ==========================================================================
  // Wipe, cycle 7
  // ==========================================================================

  always_ff @(posedge data_clk) begin
    for (int l = 0; l < 4; l++) begin
      points[l][31:16] <= i_cos_q[l] + q_sin_q[l];
      points[l][15:0]  <= q_cos_q[l] - i_sin_q[l];
    end
  end

endmodule
