// ============================================================================
// peak_finder.sv : best delay, runner-up and peak ratio
// ============================================================================
module peak_finder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             active,

  // one search of the grid after the last block of a bin
  input  logic             run_start,
  input  logic             start,
  input  logic             last_bin,
  input  logic [7:0]       bin,
  input  logic [31:0]      freq,
  input  logic [10:0]      exclusion,
  output logic             busy,
  output logic             done,

  // grid reads, data in the third cycle after the request
  output logic [3:0]       read_en,
  output logic [8:0]       read_row,
  input  logic [3:0][31:0] grid_data,

  // best bin of the run
  output logic [10:0]      res_delay,
  output logic [7:0]       res_bin,
  output logic [31:0]      res_peak,
  output logic [31:0]      res_runner,
  output logic [15:0]      res_ratio,
  output logic             res_zero,
  output logic [31:0]      res_freq
);

  logic data_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PEAK,
    STATE_RUNNER,
    STATE_UPDATE,
    STATE_DIVIDE,
    STATE_DONE
  } state_t;

  state_t     state;
  logic [9:0] row;
  logic [5:0] step;
  logic       last;
  logic [7:0]  bin_q;
  logic [31:0] freq_q;
  logic       have_best;
  logic       scanning;
  logic       scan_end;

  localparam logic [9:0] SCAN_CYCLES = 10'd512 + 10'd8;

  assign busy     = (state != STATE_IDLE);
  assign scanning = (state == STATE_PEAK || state == STATE_RUNNER);
  assign scan_end = (row == SCAN_CYCLES - 10'd1);
  assign read_en  = {4{scanning && !row[9]}};
  assign read_row = row[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      row   <= 10'd0;
      step  <= 6'd0;
      last  <= 1'b0;
      bin_q  <= 8'd0;
      freq_q <= 32'd0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          row <= 10'd0;
          if (start) begin
            state  <= STATE_PEAK;
            last   <= last_bin;
            bin_q  <= bin;
            freq_q <= freq;
          end
        end

        STATE_PEAK: begin
          row <= row + 10'd1;
          if (scan_end) begin
            row   <= 10'd0;
            state <= STATE_RUNNER;
          end
        end

        STATE_RUNNER: begin
          row <= row + 10'd1;
          if (scan_end) begin
            row   <= 10'd0;
            state <= STATE_UPDATE;
          end
        end

        STATE_UPDATE: begin
          step  <= 6'd0;
          state <= last ? STATE_DIVIDE : STATE_IDLE;
        end

        STATE_DIVIDE: begin
          step <= step + 6'd1;
          if (step == 6'd40) begin
            state <= STATE_DONE;
          end
        end

        default: begin
          state <= STATE_IDLE;
          done  <= 1'b1;
        end
      endcase
    end
  end

  // ==========================================================================
  // Scan pipeline
  // ==========================================================================

  // delays of the grid data: request, pins, access, then the pin flops
  logic [2:0]       valid_d;
  logic [2:0][8:0]  row_d;
  logic             runner_pass;

  assign runner_pass = (state == STATE_RUNNER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d <= 3'd0;
    end else begin
      valid_d <= {valid_d[1:0], read_en[0]};
    end
  end

  always_ff @(posedge clk) begin
    row_d <= {row_d[1:0], read_row};
  end

  // runner-up pass: keep delays whose circular distance from D exceeds W
  logic [10:0]      peak_delay;
  logic [31:0]      peak_value;
  logic [11:0]      distance_limit;
  logic [3:0][10:0] distance;
  logic [3:0]       outside;

  assign distance_limit = 12'd2048 - {1'b0, exclusion};

  // window flags are formed a cycle ahead of the data they mask
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      distance[l] = {row_d[1], 2'(l)} - peak_delay;
    end
  end

  always_ff @(posedge data_clk) begin
    for (int l = 0; l < 4; l++) begin
      outside[l] <= ({1'b0, distance[l]} > {1'b0, exclusion}) && ({1'b0, distance[l]} < distance_limit);
    end
  end

  // stage A: masked values
  logic [3:0][31:0] masked_q;
  logic [8:0]       row_a;
  logic             valid_a;

  always_ff @(posedge data_clk) begin
    for (int l = 0; l < 4; l++) begin
      masked_q[l] <= (!runner_pass || outside[l]) ? grid_data[l] : 32'd0;
    end
    row_a <= row_d[2];
  end

  // stage B: pairs, the lower delay wins a tie
  logic [1:0][31:0] pair_value_q;
  logic [1:0]       pair_lane_q;
  logic [8:0]       row_b;
  logic             valid_b;

  always_ff @(posedge data_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (masked_q[2*p] >= masked_q[2*p+1]) begin
        pair_value_q[p] <= masked_q[2*p];
        pair_lane_q[p]  <= 1'b0;
      end else begin
        pair_value_q[p] <= masked_q[2*p+1];
        pair_lane_q[p]  <= 1'b1;
      end
    end
    row_b <= row_a;
  end

  // stage C: best of the row
  logic [31:0] row_value_q;
  logic [10:0] row_delay_q;
  logic        valid_c;

  always_ff @(posedge data_clk) begin
    if (pair_value_q[0] >= pair_value_q[1]) begin
      row_value_q <= pair_value_q[0];
      row_delay_q <= {row_b, 1'b0, pair_lane_q[0]};
    end else begin
      row_value_q <= pair_value_q[1];
      row_delay_q <= {row_b, 1'b1, pair_lane_q[1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
    end else begin
      valid_a <= valid_d[2];
      valid_b <= valid_a;
      valid_c <= valid_b;
    end
  end

  // stage D: running best, earlier rows win a tie
  logic [31:0] best_value;
  logic [10:0] best_delay;

  always_ff @(posedge data_clk) begin
    if (state == STATE_IDLE) begin
      best_value <= 32'd0;
      best_delay <= 11'd0;
    end else if (valid_c && (row_value_q > best_value)) begin
      best_value <= row_value_q;
      best_delay <= row_delay_q;
    end
    if (state == STATE_PEAK && scan_end) begin
      peak_value <= best_value;
      peak_delay <= best_delay;
      best_value <= 32'd0;
    end
  end

  // ==========================================================================
  // Best bin
  // ==========================================================================

  logic better;

  assign better = (state == STATE_UPDATE) && (!have_best || peak_value > res_peak);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_best <= 1'b0;
    end else if (run_start) begin
      have_best <= 1'b0;
    end else if (better) begin
      have_best <= 1'b1;
    end
  end

  always_ff @(posedge data_clk) begin
    if (better) begin
      res_delay  <= peak_delay;
      res_bin    <= bin_q;
      res_peak   <= peak_value;
      res_runner <= best_value;
      res_freq   <= freq_q;
    end
  end

  // ==========================================================================
  // Ratio
  // ==========================================================================

  // restoring division of 256 P1 by P2, one quotient bit a cycle after a
  // first cycle that loads the operands
  logic [39:0] dividend;
  logic [31:0] remainder;
  logic [32:0] trial;
  logic [15:0] quotient;
  logic        overflow;

  assign trial = {remainder, dividend[39]};

  always_ff @(posedge data_clk) begin
    if (state == STATE_DIVIDE && step == 6'd0) begin
      dividend  <= {res_peak, 8'd0};
      remainder <= 32'd0;
      quotient  <= 16'd0;
      overflow  <= 1'b0;
    end else if (state == STATE_DIVIDE) begin
      dividend <= dividend << 1;
      overflow <= overflow || quotient[15];
      if (trial >= {1'b0, res_runner}) begin
        remainder <= 32'(trial - {1'b0, res_runner});
        quotient  <= {quotient[14:0], 1'b1};
      end else begin
        remainder <= trial[31:0];
        quotient  <= {quotient[14:0], 1'b0};
      end
    end
  end

  always_comb begin
    res_zero  = (res_runner == 32'd0);
    res_ratio = (res_zero || overflow) ? 16'hFFFF : quotient;
  end

endmodule
