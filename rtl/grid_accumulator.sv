// ============================================================================
// grid_accumulator.sv : grid read-add-write and grid read port
// ============================================================================
module grid_accumulator #(
  parameter int NUM_BUTTERFLIES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             active,
  input  logic             run_start,

  // magnitude groups: lanes in cycle 6, magnitudes in cycle 8
  input  logic             mode_magnitude,
  input  logic             first_block,
  input  logic             group_valid,
  input  logic [8:0]       group,
  input  logic             second_half,
  input  logic [3:0][31:0] magnitudes,

  // other reads, data in the third cycle after the request
  input  logic [3:0]       scan_en_bank,
  input  logic [8:0]       scan_row,
  output logic [3:0][31:0] grid_data,

  // macro pins, port A reads and port B writes
  output logic [3:0]       rd_en,
  output logic [8:0]       rd_addr,
  input  logic [3:0][31:0] rd_data,
  input  logic             bist_read,
  output logic [3:0]       wr_en,
  output logic [8:0]       wr_addr,
  output logic [3:0][31:0] wr_data,

  // a grid sum of this run was clipped
  output logic             clipped
);

  // ==========================================================================
  // Lanes of a magnitude group
  // ==========================================================================

  logic [3:0] lanes;

  always_comb begin
    lanes = 4'd0;
    if (group_valid && mode_magnitude) begin
      if (NUM_BUTTERFLIES == 2) begin
        lanes = 4'b1111;
      end else begin
        lanes = second_half ? 4'b1100 : 4'b0011;
      end
    end
  end

  // ==========================================================================
  // Read pins, cycle 7
  // ==========================================================================

  // the first block of a bin writes without reading
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 4'd0;
    end else begin
      rd_en <= first_block ? scan_en_bank : (lanes | scan_en_bank);
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= (|lanes) ? group : scan_row;
  end

  // ==========================================================================
  // Read data at the pins, cycle 9
  // ==========================================================================

  logic read_pending;
  logic data_clk;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (|rd_en) || bist_read;
    end
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    grid_data <= rd_data;
  end

  // ==========================================================================
  // Add and write pins, cycle 10
  // ==========================================================================

  logic [3:0]       lanes_d7;
  logic [3:0]       lanes_d8;
  logic [3:0]       lanes_d9;
  logic [8:0]       row_d7;
  logic [8:0]       row_d8;
  logic [8:0]       row_d9;
  logic [3:0][31:0] magnitude_q;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_d7 <= 4'd0;
      lanes_d8 <= 4'd0;
      lanes_d9 <= 4'd0;
      wr_en    <= 4'd0;
    end else begin
      lanes_d7 <= lanes;
      lanes_d8 <= lanes_d7;
      lanes_d9 <= lanes_d8;
      wr_en    <= lanes_d9;
    end
  end

  always_ff @(posedge clk) begin
    row_d7  <= group;
    row_d8  <= row_d7;
    row_d9  <= row_d8;
    wr_addr <= row_d9;
  end

  // magnitudes travel to the grid in cycle 8
  always_ff @(posedge data_clk) begin
    magnitude_q <= magnitudes;
  end

  logic [3:0][32:0] total;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      total[k] = {1'b0, magnitude_q[k]};
      if (!first_block) begin
        total[k] = total[k] + {1'b0, grid_data[k]};
      end
    end
  end

  // saturate at 2^32 - 1
  always_ff @(posedge data_clk) begin
    for (int k = 0; k < 4; k++) begin
      wr_data[k] <= total[k][32] ? 32'hFFFF_FFFF : total[k][31:0];
    end
  end

  // ==========================================================================
  // Clip flag
  // ==========================================================================
  // The carry is taken with lanes_d9, the lanes of the sum formed in this
  // cycle, since wr_en is one cycle later and would miss group 0. The flag
  // stays on the ungated clock so that a run start in a gated cycle clears it.
  logic [3:0] clip_lanes;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      clip_lanes[k] = total[k][32] & lanes_d9[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped <= 1'b0;
    end else if (run_start) begin
      clipped <= 1'b0;
    end else if (|clip_lanes) begin
      clipped <= 1'b1;
    end
  end

endmodule
