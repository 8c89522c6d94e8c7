// ============================================================================
// fft_sequencer.sv : phase schedule and bank addresses
// ============================================================================
module fft_sequencer #(
  parameter int NUM_BUTTERFLIES = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // run control
  input  logic                                start,
  input  logic                                monitor,
  input  logic [31:0]                         freq_first,
  input  logic [31:0]                         freq_step,
  input  logic [7:0]                          num_bins,
  input  logic [2:0]                          num_blocks,
  input  logic [10:0]                         ifft_scale,
  input  logic                                peak_busy,
  input  logic                                finish_done,
  output logic                                busy,
  output logic                                done,

  // phase state, constant while a phase drains
  output logic                                run_monitor,
  output logic                                mode_load,
  output logic                                mode_forward,
  output logic                                mode_product,
  output logic                                mode_inverse,
  output logic                                mode_magnitude,
  output logic                                scale_stage,
  output logic                                first_block,
  output logic [1:0]                          block,
  output logic [31:0]                         freq,
  output logic                                bin_start,
  output logic                                peak_start,
  output logic                                peak_last,
  output logic [7:0]                          peak_bin,
  output logic [31:0]                         peak_freq,
  output logic                                monitor_start,

  // load groups in cycle 1 and magnitude groups in cycle 6
  output logic                                load_valid,
  output logic [8:0]                          load_group,
  output logic                                grid_valid,
  output logic [8:0]                          grid_group,
  output logic                                grid_second_half,

  // read side
  output logic [3:0]                          fft_rd_en,
  output logic [3:0][8:0]                     fft_rd_addr,
  output logic [2*NUM_BUTTERFLIES-1:0][1:0]   rd_select,
  output logic [NUM_BUTTERFLIES-1:0]          tw_valid,
  output logic [NUM_BUTTERFLIES-1:0][9:0]     tw_k,
  output logic                                cs_read,
  output logic [8:0]                          cs_group,
  output logic [1:0]                          cs_slot,

  // write side
  output logic [3:0]                          fft_wr_en,
  output logic [3:0][8:0]                     fft_wr_addr,
  output logic [3:0][1:0]                     wr_select
);

  localparam int PIPE_DEPTH  = 10;
  localparam int WRITE_ENTRY = 9;
  localparam int NUM_PORTS   = 2 * NUM_BUTTERFLIES;

  // ==========================================================================
  // Address helpers
  // ==========================================================================

  // Each address bit j moves the bank by ((j mod 3) + 1), so any two
  // neighbouring bits are independent and four points of a group always
  // fall into four different banks.
  function automatic logic [1:0] bank_of(input logic [10:0] point);
    logic [1:0] bank;
    bank = 2'd0;
    for (int j = 0; j < 11; j++) begin
      if (point[j]) begin
        bank = bank ^ 2'((j % 3) + 1);
      end
    end
    return bank;
  endfunction

  function automatic logic [10:0] insert_zero(input logic [10:0] value, input logic [3:0] position);
    logic [10:0] low_mask;
    low_mask = (11'd1 << position) - 11'd1;
    return ((value & ~low_mask) << 1) | (value & low_mask);
  endfunction

  function automatic logic [8:0] bit_reverse9(input logic [8:0] value);
    logic [8:0] reversed;
    for (int j = 0; j < 9; j++) begin
      reversed[j] = value[8 - j];
    end
    return reversed;
  endfunction

  // ==========================================================================
  // Phase state
  // ==========================================================================

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_FORWARD,
    PHASE_PRODUCT,
    PHASE_INVERSE,
    PHASE_WAIT_PEAK,
    PHASE_MAGNITUDE,
    PHASE_FINISH
  } phase_t;

  phase_t      phase;
  logic [3:0]  stage;
  logic [11:0] count;
  logic [7:0]  bins_total;
  logic [2:0]  blocks_total;
  logic [10:0] scale_mask;
  logic [15:0] scale_wide;
  logic [31:0] step;

  logic [1:0]  slots_log2;
  logic [11:0] issue_length;
  logic [11:0] phase_length;
  logic        phase_end;
  logic        last_block;
  logic        last_bin;
  logic [7:0]  bin;
  logic [3:0]  span_bit;
  logic [3:0]  pair_bit;

  assign mode_load      = (phase == PHASE_LOAD);
  assign mode_forward   = (phase == PHASE_FORWARD);
  assign mode_product   = (phase == PHASE_PRODUCT);
  assign mode_inverse   = (phase == PHASE_INVERSE);
  assign mode_magnitude = (phase == PHASE_MAGNITUDE);
  assign scale_wide     = {5'd0, scale_mask};
  assign scale_stage    = scale_wide[stage];
  assign first_block    = (block == 2'd0);
  assign last_block     = ({1'b0, block} == blocks_total - 3'd1);
  assign last_bin       = (bin == bins_total - 8'd1);
  assign busy           = (phase != PHASE_IDLE);

  // groups of four points take one, two or four cycles
  always_comb begin
    slots_log2 = 2'd0;
    if (mode_product) begin
      slots_log2 = (NUM_BUTTERFLIES == 2) ? 2'd1 : 2'd2;
    end else if (!mode_load) begin
      slots_log2 = (NUM_BUTTERFLIES == 2) ? 2'd0 : 2'd1;
    end
  end

  // drain until the last write has used the phase state
  assign issue_length = 12'd512 << slots_log2;
  assign phase_length = issue_length + (mode_magnitude ? 12'd12 : 12'd10);
  assign phase_end    = (count == phase_length - 12'd1);

  // span bit of the butterflies and the bit that separates the two groups
  always_comb begin
    span_bit = 4'd0;
    pair_bit = 4'd1;
    if (mode_forward) begin
      span_bit = 4'd10 - stage;
    end else if (mode_inverse) begin
      span_bit = stage;
    end else if (mode_magnitude && run_monitor) begin
      span_bit = 4'd10;
    end
    if (mode_forward || mode_inverse || (mode_magnitude && run_monitor)) begin
      pair_bit = (span_bit == 4'd10) ? 4'd9 : span_bit + 4'd1;
    end
  end

  // ==========================================================================
  // Phase and loop control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= PHASE_IDLE;
      stage         <= 4'd0;
      count         <= 12'd0;
      block         <= 2'd0;
      bin           <= 8'd0;
      freq          <= 32'd0;
      step          <= 32'd0;
      bins_total    <= 8'd1;
      blocks_total  <= 3'd1;
      scale_mask    <= 11'd0;
      run_monitor   <= 1'b0;
      done          <= 1'b0;
      bin_start     <= 1'b0;
      peak_start    <= 1'b0;
      peak_last     <= 1'b0;
      peak_bin      <= 8'd0;
      peak_freq     <= 32'd0;
      monitor_start <= 1'b0;
    end else begin
      done          <= 1'b0;
      bin_start     <= 1'b0;
      peak_start    <= 1'b0;
      monitor_start <= 1'b0;

      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase        <= PHASE_LOAD;
            stage        <= 4'd0;
            count        <= 12'd0;
            block        <= 2'd0;
            bin          <= 8'd0;
            freq         <= monitor ? 32'd0 : freq_first;
            step         <= freq_step;
            bins_total   <= monitor ? 8'd1 : num_bins;
            blocks_total <= num_blocks;
            scale_mask   <= ifft_scale;
            run_monitor  <= monitor;
            bin_start    <= 1'b1;
          end
        end

        PHASE_WAIT_PEAK: begin
          if (!peak_busy) begin
            phase <= PHASE_MAGNITUDE;
          end
        end

        PHASE_FINISH: begin
          if (finish_done) begin
            phase <= PHASE_IDLE;
            done  <= 1'b1;
          end
        end

        default: begin
          count <= count + 12'd1;
          if (phase_end) begin
            count <= 12'd0;
            stage <= 4'd0;
            case (phase)
              PHASE_LOAD: begin
                phase <= PHASE_FORWARD;
              end

              PHASE_FORWARD: begin
                if (stage == 4'd10) begin
                  phase <= run_monitor ? PHASE_WAIT_PEAK : PHASE_PRODUCT;
                end else begin
                  stage <= stage + 4'd1;
                end
              end

              PHASE_PRODUCT: begin
                phase <= PHASE_INVERSE;
              end

              PHASE_INVERSE: begin
                if (stage == 4'd10) begin
                  phase <= PHASE_WAIT_PEAK;
                end else begin
                  stage <= stage + 4'd1;
                end
              end

              default: begin
                phase <= PHASE_LOAD;
                block <= block + 2'd1;
                if (last_block) begin
                  block <= 2'd0;
                  if (run_monitor) begin
                    phase         <= PHASE_FINISH;
                    monitor_start <= 1'b1;
                  end else begin
                    peak_start <= 1'b1;
                    peak_last  <= last_bin;
                    peak_bin   <= bin;
                    peak_freq  <= freq;
                    if (last_bin) begin
                      phase <= PHASE_FINISH;
                    end else begin
                      bin       <= bin + 8'd1;
                      freq      <= freq + step;
                      bin_start <= 1'b1;
                    end
                  end
                end
              end
            endcase
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Issue pipeline
  // ==========================================================================

  // entry i belongs to cycle i - 2 of a group
  logic [9:0]       pipe_valid;
  logic [9:0][8:0]  pipe_group;
  logic [9:0][1:0]  pipe_slot;
  logic             issue_phase;
  logic             issue_valid;
  logic [8:0]       issue_group;
  logic [1:0]       issue_slot;
  logic [9:1]       pipe_valid_q;
  logic [9:1][8:0]  pipe_group_q;
  logic [9:1][1:0]  pipe_slot_q;

  assign issue_phase = mode_load || mode_forward || mode_product || mode_inverse || mode_magnitude;
  assign issue_valid = issue_phase && (count < issue_length);
  assign issue_group = 9'(count >> slots_log2);
  assign issue_slot  = 2'(count & ((12'd1 << slots_log2) - 12'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
    end else begin
      pipe_valid_q <= pipe_valid[PIPE_DEPTH-2:0];
    end
  end

  always_ff @(posedge clk) begin
    pipe_group_q <= pipe_group[PIPE_DEPTH-2:0];
    pipe_slot_q  <= pipe_slot[PIPE_DEPTH-2:0];
  end

  assign pipe_valid = {pipe_valid_q, issue_valid};
  assign pipe_group = {pipe_group_q, issue_group};
  assign pipe_slot  = {pipe_slot_q, issue_slot};

  assign load_valid       = pipe_valid[3] && mode_load;
  assign load_group       = pipe_group[3];
  assign grid_valid       = pipe_valid[8] && mode_magnitude;
  assign grid_group       = pipe_group[8];
  assign grid_second_half = pipe_slot[8][0];

  // ==========================================================================
  // Points of the ports
  // ==========================================================================

  // Ports 2b and 2b+1 are the two inputs of butterfly b. A load writes all
  // four lanes, and the product uses only the first input of each butterfly.
  function automatic void map_ports(
    input  logic [8:0]                group,
    input  logic [1:0]                slot,
    output logic [3:0][10:0]          point,
    output logic [3:0]                used
  );
    logic [8:0]       counter;
    logic [10:0]      base;
    logic [3:0][10:0] lane;
    counter = (mode_magnitude && run_monitor) ? bit_reverse9(group) : group;
    if (span_bit < pair_bit) begin
      base = insert_zero(insert_zero({2'b00, counter}, span_bit), pair_bit);
    end else begin
      base = insert_zero(insert_zero({2'b00, counter}, pair_bit), span_bit);
    end
    lane[0] = base;
    lane[1] = base | (11'd1 << span_bit);
    lane[2] = base | (11'd1 << pair_bit);
    lane[3] = lane[1] | (11'd1 << pair_bit);

    point = lane;
    used  = 4'b1111;
    if (mode_product) begin
      if (NUM_BUTTERFLIES == 2) begin
        point[0] = lane[{1'b0, slot[0]}];
        point[2] = lane[{1'b1, slot[0]}];
        used     = 4'b0101;
      end else begin
        point[0] = lane[slot];
        used     = 4'b0001;
      end
    end else if ((NUM_BUTTERFLIES == 1) && !mode_load) begin
      point[0] = lane[{slot[0], 1'b0}];
      point[1] = lane[{slot[0], 1'b1}];
      used     = 4'b0011;
    end
  endfunction

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [3:0][10:0]            read_point_next;
  logic [3:0]                  read_used_next;
  logic [3:0][10:0]            read_point;
  logic [3:0]                  read_valid;
  logic [NUM_PORTS-1:0][1:0]   read_bank;
  logic [NUM_PORTS-1:0][1:0]   read_bank_d1;

  always_comb begin
    map_ports(pipe_group[0], pipe_slot[0], read_point_next, read_used_next);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 4'd0;
      tw_valid   <= '0;
      cs_read    <= 1'b0;
    end else begin
      read_valid <= (pipe_valid[0] && !mode_load) ? read_used_next : 4'd0;
      for (int b = 0; b < NUM_BUTTERFLIES; b++) begin
        tw_valid[b] <= pipe_valid[0] && (mode_forward || mode_inverse);
      end
      cs_read <= pipe_valid[0] && mode_product && (pipe_slot[0] == 2'd0);
    end
  end

  // twiddle exponent k = (point << (10 - span)) mod 1024
  always_ff @(posedge clk) begin
    read_point <= read_point_next;
    for (int b = 0; b < NUM_BUTTERFLIES; b++) begin
      tw_k[b] <= 10'(read_point_next[2*b] << (4'd10 - span_bit));
    end
    cs_group <= pipe_group[0];
    cs_slot  <= pipe_slot[0];
  end

  // bank pins, cycle 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_rd_en <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        fft_rd_en[k] <= 1'b0;
        for (int r = 0; r < NUM_PORTS; r++) begin
          if (read_valid[r] && (bank_of(read_point[r]) == 2'(k))) begin
            fft_rd_en[k] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < NUM_PORTS; r++) begin
        if (read_valid[r] && (bank_of(read_point[r]) == 2'(k))) begin
          fft_rd_addr[k] <= read_point[r][10:2];
        end
      end
    end
  end

  // crossbar selects follow the data to cycle 2
  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_PORTS; r++) begin
      read_bank[r] <= bank_of(read_point[r]);
    end
    read_bank_d1 <= read_bank;
    rd_select    <= read_bank_d1;
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [3:0][10:0] write_point_next;
  logic [3:0]       write_used_next;
  logic [3:0][10:0] write_point;
  logic [3:0]       write_valid;

  always_comb begin
    map_ports(pipe_group[WRITE_ENTRY], pipe_slot[WRITE_ENTRY], write_point_next, write_used_next);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 4'd0;
    end else begin
      write_valid <= (pipe_valid[WRITE_ENTRY] && !mode_magnitude) ? write_used_next : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    write_point <= write_point_next;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      wr_select[k] = 2'd0;
      for (int r = 0; r < 4; r++) begin
        if (write_valid[r] && (bank_of(write_point[r]) == 2'(k))) begin
          wr_select[k] = 2'(r);
        end
      end
    end
  end

  // bank pins, cycle 9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_wr_en <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        fft_wr_en[k] <= 1'b0;
        for (int r = 0; r < 4; r++) begin
          if (write_valid[r] && (bank_of(write_point[r]) == 2'(k))) begin
            fft_wr_en[k] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 4; r++) begin
        if (write_valid[r] && (bank_of(write_point[r]) == 2'(k))) begin
          fft_wr_addr[k] <= write_point[r][10:2];
        end
      end
    end
  end

endmodule
