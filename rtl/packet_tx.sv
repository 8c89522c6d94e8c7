// ============================================================================
// packet_tx.sv : response link packets and their order
// ============================================================================
module packet_tx
  import acq_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // response link
  output logic [31:0]    rsp_tdata,
  output logic           rsp_tvalid,
  output logic           rsp_tlast,
  input  logic           rsp_tready,

  // command response
  input  logic           slot_valid,
  input  response_kind_t slot_kind,
  input  logic [31:0]    slot_word0,
  input  logic [31:0]    slot_word1,
  output logic           slot_done,

  // run result
  input  logic           result_valid,
  input  response_kind_t result_kind,
  output logic           result_done,

  // status fields
  input  logic [1:0]     activity,
  input  logic           twiddle_valid,
  input  logic           code_valid,
  input  logic [1:0]     buffer0_state,
  input  logic [1:0]     buffer1_state,
  input  logic [31:0]    last_count,
  input  logic [31:0]    dropped_count,
  input  logic [31:0]    ready_start,
  input  logic [31:0]    error_count,
  input  logic [15:0]    bist_map,
  input  logic           bist_ended,
  input  logic           capture_enable,
  input  logic [10:0]    exclusion,
  input  logic [10:0]    ifft_scale,
  input  logic [7:0]     threshold,

  // search result
  input  logic [10:0]    res_delay,
  input  logic [7:0]     res_bin,
  input  logic [31:0]    res_peak,
  input  logic [31:0]    res_runner,
  input  logic [15:0]    res_ratio,
  input  logic           res_zero,
  input  logic           res_clipped,
  input  logic [31:0]    res_freq,
  input  logic [31:0]    result_start_count,
  input  logic [31:0]    result_cycles,

  // monitor result
  input  logic [31:0]    mon_mean,
  input  logic [11:0]    mon_count,
  input  logic [3:0]     mon_entries,
  input  logic [87:0]    mon_bins,
  input  logic [255:0]   mon_powers,

  // grid readback
  output logic           grid_rd_en,
  output logic [10:0]    grid_rd_addr,
  input  logic           grid_rd_valid,
  input  logic [31:0]    grid_rd_data
);

  typedef enum logic [1:0] {
    SOURCE_RESET,
    SOURCE_SLOT,
    SOURCE_RESULT
  } source_t;

  logic           sending;
  source_t        source;
  response_kind_t kind;
  logic           after_reset;
  logic [4:0]     index;
  logic [4:0]     length;
  logic [1:0]     reset_left;
  logic           output_free;
  logic           accept;
  logic [31:0]    skid_data;
  logic           skid_last;
  logic           skid_valid;
  logic           word_ready;
  logic [31:0]    word;
  logic           last_word;
  logic           taken_last;

  logic [31:0]    grid_entry [8];
  logic [4:0]     grid_issued;
  logic [4:0]     grid_returned;
  logic [4:0]     grid_sent;
  logic [10:0]    grid_first;
  logic           grid_active;
  logic           grid_busy;
  logic           grid_issue;
  logic           grid_take;
  logic           grid_clock;

  // ==========================================================================
  // Packet choice
  // ==========================================================================
  // The two status packets after a reset go first, and a command response
  // goes ahead of a run result.
  logic           start_packet;
  source_t        next_source;
  response_kind_t next_kind;

  always_comb begin
    next_source = SOURCE_RESET;
    next_kind   = KIND_STATUS;
    if (reset_left != 2'd0) begin
      next_source = SOURCE_RESET;
      next_kind   = KIND_STATUS;
    end else if (slot_valid) begin
      next_source = SOURCE_SLOT;
      next_kind   = slot_kind;
    end else begin
      next_source = SOURCE_RESULT;
      next_kind   = result_kind;
    end
  end

  assign start_packet = ~sending & ~rsp_tvalid & ~skid_valid & ~grid_busy &
                        ((reset_left != 2'd0) | slot_valid | result_valid);

  function automatic logic [4:0] payload_length(input response_kind_t packet_kind);
    case (packet_kind)
      KIND_STATUS:  payload_length = 5'(RLEN_STATUS);
      KIND_ACK:     payload_length = 5'(RLEN_ACK);
      KIND_REG:     payload_length = 5'(RLEN_REG_VALUE);
      KIND_GRID:    payload_length = 5'(RLEN_GRID_DATA);
      KIND_ERROR:   payload_length = 5'(RLEN_ERROR);
      KIND_SEARCH:  payload_length = 5'(RLEN_SEARCH_RESULT);
      KIND_MONITOR: payload_length = 5'(RLEN_MONITOR_RESULT);
      default:      payload_length = 5'(RLEN_BIST_RESULT);
    endcase
  endfunction

  function automatic logic [7:0] response_opcode(input response_kind_t packet_kind);
    case (packet_kind)
      KIND_STATUS:  response_opcode = RSP_STATUS;
      KIND_ACK:     response_opcode = RSP_ACK;
      KIND_REG:     response_opcode = RSP_REG_VALUE;
      KIND_GRID:    response_opcode = RSP_GRID_DATA;
      KIND_ERROR:   response_opcode = RSP_ERROR;
      KIND_SEARCH:  response_opcode = RSP_SEARCH_RESULT;
      KIND_MONITOR: response_opcode = RSP_MONITOR_RESULT;
      default:      response_opcode = RSP_BIST_RESULT;
    endcase
  endfunction

  // ==========================================================================
  // Grid prefetch
  // ==========================================================================
  // The grid values are fetched ahead into eight entries, so that the packet,
  // once started, keeps rsp_tvalid high through the read latency.
  assign grid_issue = grid_active & (grid_issued != 5'd16) & ((grid_issued - grid_sent) < 5'd8);
  assign grid_busy  = (reset_left == 2'd0) & slot_valid & (slot_kind == KIND_GRID) &
                      ~(grid_active & (grid_returned >= 5'd8));
  assign grid_take  = accept & (kind == KIND_GRID) & (index >= 5'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_active   <= 1'b0;
      grid_first    <= '0;
      grid_issued   <= '0;
      grid_returned <= '0;
      grid_sent     <= '0;
      grid_rd_en    <= 1'b0;
      grid_rd_addr  <= '0;
    end else begin
      grid_rd_en <= grid_issue;

      if (!grid_active && !sending && !rsp_tvalid && !skid_valid && reset_left == 2'd0 &&
          slot_valid && slot_kind == KIND_GRID) begin
        grid_active   <= 1'b1;
        grid_first    <= slot_word0[10:0];
        grid_issued   <= '0;
        grid_returned <= '0;
        grid_sent     <= '0;
      end

      if (grid_issue) begin
        grid_rd_addr <= grid_first + 11'(grid_issued);
        grid_issued  <= grid_issued + 5'd1;
      end

      if (grid_rd_valid && grid_active) begin
        grid_returned <= grid_returned + 5'd1;
      end

      if (grid_take) begin
        grid_sent <= grid_sent + 5'd1;
        if (grid_sent == 5'd15) begin
          grid_active <= 1'b0;
        end
      end
    end
  end

  clock_gate u_grid_gate (
    .clk     (clk),
    .enable  (grid_rd_valid),
    .scan_en (scan_en),
    .gclk    (grid_clock)
  );

  always_ff @(posedge grid_clock) begin
    grid_entry[grid_returned[2:0]] <= grid_rd_data;
  end

  // ==========================================================================
  // Payload words
  // ==========================================================================
  logic [4:0]  payload_index;
  logic [31:0] status_word;
  logic [31:0] search_word;
  logic [31:0] monitor_word;
  logic [3:0]  pair;

  assign payload_index = index - 5'd1;
  assign pair          = 4'((payload_index - 5'd2) >> 1);

  always_comb begin
    case (payload_index)
      5'd0:    status_word = {BLOCK_ID, BLOCK_VERSION};
      5'd1:    status_word = {23'd0, after_reset, buffer1_state, buffer0_state, code_valid, twiddle_valid, activity};
      5'd2:    status_word = last_count;
      5'd3:    status_word = dropped_count;
      5'd4:    status_word = ready_start;
      5'd5:    status_word = error_count;
      5'd6:    status_word = {15'd0, bist_ended, bist_map};
      5'd7:    status_word = {31'd0, capture_enable};
      5'd8:    status_word = {21'd0, exclusion};
      5'd9:    status_word = {21'd0, ifft_scale};
      5'd10:   status_word = {24'd0, threshold};
      default: status_word = '0;
    endcase
  end

  always_comb begin
    case (payload_index)
      5'd0:    search_word = {21'd0, res_delay};
      5'd1:    search_word = {24'd0, res_bin};
      5'd2:    search_word = res_peak;
      5'd3:    search_word = res_runner;
      5'd4:    search_word = {14'd0, res_clipped, res_zero, res_ratio};
      5'd5:    search_word = result_start_count;
      5'd6:    search_word = res_freq;
      default: search_word = result_cycles;
    endcase
  end

  always_comb begin
    if (payload_index == 5'd0) begin
      monitor_word = mon_mean;
    end else if (payload_index == 5'd1) begin
      monitor_word = {20'd0, mon_count};
    end else if (pair >= mon_entries) begin
      monitor_word = payload_index[0] ? 32'd0 : 32'hFFFF_FFFF;
    end else if (payload_index[0]) begin
      monitor_word = mon_powers[32 * pair[2:0] +: 32];
    end else begin
      monitor_word = {21'd0, mon_bins[11 * pair[2:0] +: 11]};
    end
  end

  always_comb begin
    word_ready = 1'b1;
    if (index == 5'd0) begin
      word = {MARKER, response_opcode(kind), 11'd0, length};
    end else begin
      case (kind)
        KIND_STATUS:  word = status_word;
        KIND_ACK:     word = slot_word0;
        KIND_REG:     word = (payload_index == 5'd0) ? slot_word0 : slot_word1;
        KIND_ERROR:   word = (payload_index == 5'd0) ? slot_word0 : slot_word1;
        KIND_SEARCH:  word = search_word;
        KIND_MONITOR: word = monitor_word;
        KIND_BIST:    word = {16'd0, bist_map};
        default: begin
          if (payload_index == 5'd0) begin
            word = {21'd0, grid_first};
          end else begin
            word       = grid_entry[grid_sent[2:0]];
            word_ready = (grid_returned != grid_sent);
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  // A word is taken from the generator whenever the skid register is empty,
  // so rsp_tready only steers the output and skid registers and stays off
  // the word selection.
  assign accept      = sending & word_ready & ~skid_valid;
  assign output_free = ~rsp_tvalid | rsp_tready;
  assign last_word   = (index == length);
  assign taken_last  = rsp_tvalid & rsp_tready & rsp_tlast;
  assign slot_done   = taken_last & (source == SOURCE_SLOT);
  assign result_done = taken_last & (source == SOURCE_RESULT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending     <= 1'b0;
      source      <= SOURCE_RESET;
      kind        <= KIND_STATUS;
      after_reset <= 1'b0;
      index       <= '0;
      length      <= '0;
      reset_left  <= 2'd2;
    end else begin
      if (start_packet) begin
        sending     <= 1'b1;
        source      <= next_source;
        kind        <= next_kind;
        after_reset <= (next_source == SOURCE_RESET);
        index       <= '0;
        length      <= payload_length(next_kind);
        if (next_source == SOURCE_RESET) begin
          reset_left <= reset_left - 2'd1;
        end
      end

      if (accept) begin
        index <= index + 5'd1;
        if (last_word) begin
          sending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_tdata  <= '0;
      rsp_tvalid <= 1'b0;
      rsp_tlast  <= 1'b0;
      skid_data  <= '0;
      skid_last  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        if (skid_valid) begin
          rsp_tdata  <= skid_data;
          rsp_tlast  <= skid_last;
          rsp_tvalid <= 1'b1;
          skid_valid <= 1'b0;
        end else if (accept) begin
          rsp_tdata  <= word;
          rsp_tlast  <= last_word;
          rsp_tvalid <= 1'b1;
        end else begin
          rsp_tvalid <= 1'b0;
          rsp_tlast  <= 1'b0;
        end
      end else if (accept) begin
        skid_data  <= word;
        skid_last  <= last_word;
        skid_valid <= 1'b1;
      end
    end
  end

endmodule
