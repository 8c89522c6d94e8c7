// ============================================================================
// interference_monitor.sv : mean power and flagged bins
// ============================================================================
module interference_monitor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             active,

  // one pass over the power spectrum after the last block
  input  logic             start,
  input  logic [7:0]       threshold,
  output logic             done,

  // grid reads, data in the third cycle after the request
  output logic [3:0]       read_en,
  output logic [8:0]       read_row,
  input  logic [3:0][31:0] grid_data,

  // result, unused entries hold bin 0x7FF and power 0
  output logic [31:0]      mon_mean,
  output logic [11:0]      mon_count,
  output logic [3:0]       mon_entries,
  output logic [87:0]      mon_bins,
  output logic [255:0]     mon_powers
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
    STATE_MEAN,
    STATE_SCALE,
    STATE_FLAG,
    STATE_DONE
  } state_t;

  state_t      state;
  logic [11:0] count;

  localparam logic [11:0] MEAN_CYCLES = 12'd512 + 12'd8;
  localparam logic [11:0] FLAG_CYCLES = 12'd2048 + 12'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      count <= 12'd0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          count <= 12'd0;
          if (start) begin
            state <= STATE_MEAN;
          end
        end

        STATE_MEAN: begin
          count <= count + 12'd1;
          if (count == MEAN_CYCLES - 12'd1) begin
            count <= 12'd0;
            state <= STATE_SCALE;
          end
        end

        STATE_SCALE: begin
          count <= count + 12'd1;
          if (count == 12'd7) begin
            count <= 12'd0;
            state <= STATE_FLAG;
          end
        end

        STATE_FLAG: begin
          count <= count + 12'd1;
          if (count == FLAG_CYCLES - 12'd1) begin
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

  // the flag pass reads one bin a cycle, bin k in bank k[1:0]
  always_comb begin
    read_en  = 4'd0;
    read_row = count[8:0];
    if (state == STATE_MEAN && count < 12'd512) begin
      read_en = 4'b1111;
    end else if (state == STATE_FLAG && count < 12'd2048) begin
      read_en  = 4'b0001 << count[1:0];
      read_row = count[10:2];
    end
  end

  logic [2:0]       valid_d;
  logic [2:0][10:0] bin_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d <= 3'd0;
    end else begin
      valid_d <= {valid_d[1:0], |read_en};
    end
  end

  always_ff @(posedge clk) begin
    bin_d <= {bin_d[1:0], count[10:0]};
  end

  // ==========================================================================
  // Mean
  // ==========================================================================

  logic [1:0][32:0] pair_sum_q;
  logic [33:0]      row_sum_q;
  logic [31:0]      total_low;
  logic [2:0]       carry_high;
  logic [10:0]      total_high;
  logic [32:0]      low_sum;
  logic             valid_a;
  logic             valid_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
    end else begin
      valid_a <= valid_d[2] && (state == STATE_MEAN);
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge data_clk) begin
    pair_sum_q[0] <= {1'b0, grid_data[0]} + {1'b0, grid_data[1]};
    pair_sum_q[1] <= {1'b0, grid_data[2]} + {1'b0, grid_data[3]};
    row_sum_q     <= {1'b0, pair_sum_q[0]} + {1'b0, pair_sum_q[1]};
  end

  // the upper bits take the carries of the lower sum one cycle later
  assign low_sum = {1'b0, total_low} + {1'b0, row_sum_q[31:0]};

  always_ff @(posedge data_clk) begin
    if (start) begin
      total_low  <= 32'd0;
      carry_high <= 3'd0;
      total_high <= 11'd0;
    end else begin
      if (valid_b) begin
        total_low  <= low_sum[31:0];
        carry_high <= 3'(low_sum[32]) + 3'(row_sum_q[33:32]);
      end else begin
        carry_high <= 3'd0;
      end
      total_high <= total_high + 11'(carry_high);
    end
  end

  assign mon_mean = {total_high, total_low[31:11]};

  // ==========================================================================
  // Threshold T M, shift and add over the eight bits of T
  // ==========================================================================

  logic [39:0] limit;

  always_ff @(posedge data_clk) begin
    if (state == STATE_MEAN) begin
      limit <= 40'd0;
    end else if (state == STATE_SCALE) begin
      limit <= (limit << 1) + (threshold[3'd7 - count[2:0]] ? {8'd0, mon_mean} : 40'd0);
    end
  end

  // ==========================================================================
  // Flags, 16 G[k] > T M
  // ==========================================================================

  logic [31:0] power;

  assign power = grid_data[bin_d[2][1:0]];

  always_ff @(posedge data_clk) begin
    if (start) begin
      mon_count   <= 12'd0;
      mon_entries <= 4'd0;
      mon_bins    <= {88{1'b1}};
      mon_powers  <= 256'd0;
    end else if (state == STATE_FLAG && valid_d[2] && ({4'd0, power, 4'd0} > limit)) begin
      mon_count <= mon_count + 12'd1;
      if (mon_entries < 4'd8) begin
        mon_bins[11*mon_entries[2:0] +: 11]   <= bin_d[2];
        mon_powers[32*mon_entries[2:0] +: 32] <= power;
        mon_entries                           <= mon_entries + 4'd1;
      end
    end
  end

endmodule
