// ============================================================================
// packet_rx.sv : command link framing, checks and table streaming
// ============================================================================
module packet_rx
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // command link
  input  logic [31:0] cmd_tdata,
  input  logic        cmd_tvalid,
  input  logic        cmd_tlast,
  output logic        cmd_tready,

  // engine state
  input  logic        idle,
  input  logic        response_busy,

  // command at its tlast
  output logic        command_valid,
  output logic [31:0] command_header,
  output logic [31:0] command_word0,
  output logic [31:0] command_word1,
  output logic [31:0] command_word2,
  output logic [2:0]  command_error,

  // table loads
  output logic        load_pending,
  output logic        twiddle_start,
  output logic        code_start,
  output logic        tw_wr_en,
  output logic [7:0]  tw_wr_addr,
  output logic [31:0] tw_wr_data,
  output logic        cs_wr_en,
  output logic [10:0] cs_wr_addr,
  output logic [31:0] cs_wr_data
);

  // ==========================================================================
  // Input buffer
  // ==========================================================================
  // Two entries behind a registered cmd_tready. The parser holds a tlast word
  // while a response waits, and the second entry takes the word that the far
  // end may still send in the cycle before cmd_tready falls.
  logic [32:0] entry [2];
  logic [1:0]  entry_count;
  logic [1:0]  entry_count_next;
  logic        push;
  logic        pop;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;

  assign push       = cmd_tvalid & cmd_tready;
  assign head_valid = (entry_count != 2'd0);
  assign head_data  = entry[0][31:0];
  assign head_last  = entry[0][32];

  always_comb begin
    entry_count_next = entry_count;
    if (push && !pop) begin
      entry_count_next = entry_count + 2'd1;
    end else if (pop && !push) begin
      entry_count_next = entry_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry       <= '{default: '0};
      entry_count <= '0;
      cmd_tready  <= 1'b0;
    end else begin
      entry_count <= entry_count_next;
      cmd_tready  <= (entry_count_next != 2'd2);

      if (pop) begin
        entry[0] <= entry[1];
      end

      if (push) begin
        if (entry_count == 2'd0 || (entry_count == 2'd1 && pop)) begin
          entry[0] <= {cmd_tlast, cmd_tdata};
        end else begin
          entry[1] <= {cmd_tlast, cmd_tdata};
        end
      end
    end
  end

  // ==========================================================================
  // Parser
  // ==========================================================================
  logic        in_packet;
  logic        resync;
  logic [16:0] word_count;
  logic [15:0] stated_length;
  logic [2:0]  header_error;
  logic        load_twiddle;
  logic        load_code;
  logic        load_accepted;
  logic        load_refused;

  logic [7:0]  head_opcode;
  logic        head_marker_bad;
  logic        head_opcode_known;
  logic [15:0] head_expected_length;
  logic        head_length_bad;
  logic        head_is_load;
  logic        first_payload;
  logic        writing;
  logic        framing_bad;
  logic [2:0]  packet_error;

  // opcode table
  always_comb begin
    head_opcode          = head_data[23:16];
    head_opcode_known    = 1'b1;
    head_expected_length = 16'd0;
    case (head_opcode)
      OP_STATUS:       head_expected_length = LEN_STATUS;
      OP_SET_REG:      head_expected_length = LEN_SET_REG;
      OP_GET_REG:      head_expected_length = LEN_GET_REG;
      OP_LOAD_TWIDDLE: head_expected_length = LEN_LOAD_TWIDDLE;
      OP_LOAD_CODE:    head_expected_length = LEN_LOAD_CODE;
      OP_SEARCH:       head_expected_length = LEN_SEARCH;
      OP_MONITOR:      head_expected_length = LEN_MONITOR;
      OP_READ_GRID:    head_expected_length = LEN_READ_GRID;
      OP_BIST:         head_expected_length = LEN_BIST;
      default:         head_opcode_known    = 1'b0;
    endcase
  end

  assign head_marker_bad = (head_data[31:24] != MARKER);
  assign head_length_bad = head_opcode_known & (head_data[15:0] != head_expected_length);
  assign head_is_load    = ~resync & ~head_marker_bad & ~head_length_bad &
                           ((head_opcode == OP_LOAD_TWIDDLE) | (head_opcode == OP_LOAD_CODE));

  // A tlast waits while a command response is outstanding. A load is judged
  // at its first payload word, by which time a command that ended just before
  // its header has already changed the engine state.
  assign pop = head_valid & ~(head_last & (response_busy | command_valid));

  assign first_payload = in_packet & (word_count == 17'd0);
  assign writing       = in_packet & (load_accepted | (first_payload & (load_twiddle | load_code) & idle)) &
                         (word_count < {1'b0, stated_length});

  // packet error
  always_comb begin
    if (in_packet) begin
      framing_bad = (word_count + 17'd1 != {1'b0, stated_length});
    end else begin
      framing_bad = (head_data[15:0] != 16'd0);
    end

    if (resync) begin
      packet_error = ERR_RESYNC;
    end else if (!in_packet && head_marker_bad) begin
      packet_error = ERR_BAD_MARKER;
    end else if (!in_packet && (head_length_bad || framing_bad)) begin
      packet_error = ERR_BAD_LENGTH;
    end else if (!in_packet && !head_opcode_known) begin
      packet_error = ERR_BAD_OPCODE;
    end else if (!in_packet) begin
      packet_error = ERR_NONE;
    end else if (header_error == ERR_BAD_MARKER) begin
      packet_error = ERR_BAD_MARKER;
    end else if (header_error == ERR_BAD_LENGTH || framing_bad) begin
      packet_error = ERR_BAD_LENGTH;
    end else if (header_error != ERR_NONE) begin
      packet_error = header_error;
    end else if (load_refused || (first_payload && (load_twiddle || load_code) && !idle)) begin
      packet_error = ERR_BUSY;
    end else begin
      packet_error = ERR_NONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet      <= 1'b0;
      resync         <= 1'b1;
      word_count     <= '0;
      stated_length  <= '0;
      header_error   <= ERR_NONE;
      load_twiddle   <= 1'b0;
      load_code      <= 1'b0;
      load_accepted  <= 1'b0;
      load_refused   <= 1'b0;
      command_valid  <= 1'b0;
      command_header <= '0;
      command_word0  <= '0;
      command_word1  <= '0;
      command_word2  <= '0;
      command_error  <= ERR_NONE;
      twiddle_start  <= 1'b0;
      code_start     <= 1'b0;
      tw_wr_en       <= 1'b0;
      tw_wr_addr     <= '0;
      tw_wr_data     <= '0;
      cs_wr_en       <= 1'b0;
      cs_wr_addr     <= '0;
      cs_wr_data     <= '0;
    end else begin
      command_valid <= 1'b0;
      twiddle_start <= 1'b0;
      code_start    <= 1'b0;
      tw_wr_en      <= 1'b0;
      cs_wr_en      <= 1'b0;

      if (pop && !in_packet) begin

        // header
        command_header <= head_data;
        stated_length  <= head_data[15:0];
        word_count     <= '0;
        load_accepted  <= 1'b0;
        load_refused   <= 1'b0;
        load_twiddle   <= head_is_load & ~head_last & (head_opcode == OP_LOAD_TWIDDLE);
        load_code      <= head_is_load & ~head_last & (head_opcode == OP_LOAD_CODE);
        if (head_marker_bad) begin
          header_error <= ERR_BAD_MARKER;
        end else if (head_length_bad) begin
          header_error <= ERR_BAD_LENGTH;
        end else if (!head_opcode_known) begin
          header_error <= ERR_BAD_OPCODE;
        end else begin
          header_error <= ERR_NONE;
        end
        in_packet <= ~head_last;

      end else if (pop) begin

        // payload
        if (word_count == 17'd0) begin
          command_word0 <= head_data;
        end
        if (word_count == 17'd1) begin
          command_word1 <= head_data;
        end
        if (word_count == 17'd2) begin
          command_word2 <= head_data;
        end
        if (!word_count[16]) begin
          word_count <= word_count + 17'd1;
        end

        // load decision
        if (first_payload && (load_twiddle || load_code)) begin
          load_accepted <= idle;
          load_refused  <= ~idle;
          twiddle_start <= idle & load_twiddle;
          code_start    <= idle & load_code;
        end

        if (writing) begin
          tw_wr_en   <= load_twiddle;
          tw_wr_addr <= word_count[7:0];
          tw_wr_data <= head_data;
          cs_wr_en   <= load_code;
          cs_wr_addr <= word_count[10:0];
          cs_wr_data <= head_data;
        end

        if (head_last) begin
          in_packet     <= 1'b0;
          load_twiddle  <= 1'b0;
          load_code     <= 1'b0;
          load_accepted <= 1'b0;
        end
      end

      // packet end
      if (pop && head_last) begin
        command_valid <= 1'b1;
        command_error <= packet_error;
        resync        <= 1'b0;
        if (!in_packet) begin
          command_header <= head_data;
        end
      end
    end
  end

  assign load_pending = load_twiddle | load_code;

endmodule
