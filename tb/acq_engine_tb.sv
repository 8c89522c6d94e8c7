// ============================================================================
// acq_engine_tb.sv : self-checking testbench of the acquisition engine
// ============================================================================
module acq_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [7:0]  MARKER           = 8'hA5;

  localparam logic [7:0]  OP_STATUS        = 8'h01;
  localparam logic [7:0]  OP_SET_REG       = 8'h02;
  localparam logic [7:0]  OP_GET_REG       = 8'h03;
  localparam logic [7:0]  OP_LOAD_TWIDDLE  = 8'h10;
  localparam logic [7:0]  OP_LOAD_CODE     = 8'h11;
  localparam logic [7:0]  OP_SEARCH        = 8'h20;
  localparam logic [7:0]  OP_MONITOR       = 8'h21;
  localparam logic [7:0]  OP_READ_GRID     = 8'h22;
  localparam logic [7:0]  OP_BIST          = 8'h30;

  localparam logic [7:0]  RSP_STATUS       = 8'h81;
  localparam logic [7:0]  RSP_ACK          = 8'h82;
  localparam logic [7:0]  RSP_REG_VALUE    = 8'h83;
  localparam logic [7:0]  RSP_SEARCH       = 8'h90;
  localparam logic [7:0]  RSP_MONITOR      = 8'h91;
  localparam logic [7:0]  RSP_BIST         = 8'h92;
  localparam logic [7:0]  RSP_GRID         = 8'h93;
  localparam logic [7:0]  RSP_ERROR        = 8'hE0;

  localparam int          ERR_BAD_MARKER   = 1;
  localparam int          ERR_BAD_LENGTH   = 2;
  localparam int          ERR_BAD_OPCODE   = 3;
  localparam int          ERR_BUSY         = 4;
  localparam int          ERR_NO_TABLE     = 5;
  localparam int          ERR_BAD_ARGUMENT = 6;
  localparam int          ERR_RESYNC       = 7;

  localparam int          REG_CAPTURE_CTRL = 0;
  localparam int          REG_EXCLUSION    = 1;
  localparam int          REG_IFFT_SCALE   = 2;
  localparam int          REG_THRESHOLD    = 3;

  localparam int          ACT_IDLE         = 0;
  localparam int          ACT_SEARCH       = 1;
  localparam int          ACT_MONITOR      = 2;
  localparam int          ACT_BIST         = 3;

  localparam int          CAP_FILLING      = 1;
  localparam int          CAP_READY        = 2;
  localparam int          CAP_BUSY         = 3;

  localparam int          CAPTURE_SAMPLES  = 8192;
  localparam int          BLOCK_SAMPLES    = 2048;
  localparam int          GRID_POINTS      = 2048;
  localparam int          TWIDDLE_WORDS    = 256;
  localparam int          CODE_WORDS       = 2048;
  localparam int          STATUS_WORDS     = 20;
  localparam int          BIN_CYCLES_MAX   = 14336;
  localparam int          BIST_CYCLES_MAX  = 25000;

  // virus captures streamed from the start, and searches in its window
  localparam int          VIRUS_STREAMED   = 4;
  localparam int          VIRUS_STEADY     = 3;

  // cycles after the release of rst_acq_n, or after a waiting response has
  // been sent, that cmd_tready may stay low
  localparam int          READY_GRACE      = 4;

  // prompt answer to a command while a run goes on
  localparam int          ANSWER_CYCLES    = 64;

  localparam real         FE_PERIOD_NS     = 61.035;
  localparam real         STROBE_NS        = 0.1;

  localparam logic [31:0] BLOCK_ID         = 32'h5A01_0101;

  // every sample at +3 + j3 over four blocks: 4 x 2 x (3 x 4095)^2 at bin 0
  localparam longint      MONITOR_BOUND    = 64'd4 * 64'd2 * (64'd3 * 64'd4095) ** 2;
  localparam int          CLIP_BIT         = 17;

  // earliest cycle after a clip_start command at which reset_acq resets it
  localparam int          CLIP_RESET_AFTER = 40300;

  // cases are read from this folder, relative to the repository root
  localparam string       CASE_ROOT        = "tests/cases/";

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic        clk_acq;
  logic        rst_acq_n;
  logic [31:0] cmd_tdata;
  logic        cmd_tvalid;
  logic        cmd_tlast;
  logic        cmd_tready;
  logic [31:0] rsp_tdata;
  logic        rsp_tvalid;
  logic        rsp_tlast;
  logic        rsp_tready;
  logic        clk_fe;
  logic        rst_fe_n;
  logic [1:0]  fe_i;
  logic [1:0]  fe_q;
  logic        fe_valid;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;

  acq_engine dut (
    .clk_acq    (clk_acq),
    .rst_acq_n  (rst_acq_n),
    .cmd_tdata  (cmd_tdata),
    .cmd_tvalid (cmd_tvalid),
    .cmd_tlast  (cmd_tlast),
    .cmd_tready (cmd_tready),
    .rsp_tdata  (rsp_tdata),
    .rsp_tvalid (rsp_tvalid),
    .rsp_tlast  (rsp_tlast),
    .rsp_tready (rsp_tready),
    .clk_fe     (clk_fe),
    .rst_fe_n   (rst_fe_n),
    .fe_i       (fe_i),
    .fe_q       (fe_q),
    .fe_valid   (fe_valid),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int    errors;
  string test_name;
  int    seed;
  bit    verbose;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void check_word(input string what, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, actual, expected));
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Outputs are sampled STROBE_NS ahead of each rising edge, and inputs are
  // driven a quarter period after it, so both hold for zero-delay netlists.
  real    acq_period_ns;
  real    fe_period_ns;
  real    acq_high_ns;
  real    acq_low_ns;
  real    fe_high_ns;
  real    fe_low_ns;
  real    fe_start_ns;
  bit     clocks_on;
  longint acq_cycle;
  real    acq_next_rise;
  real    acq_last_rise;
  real    fe_next_rise;
  real    fe_last_rise;
  event   acq_strobe;
  event   acq_drive;
  event   fe_strobe;
  event   fe_drive;

  function automatic void set_clock_periods(input real acq_ns, input real fe_ns);
    longint acq_ps;
    longint fe_ps;

    acq_ps        = longint'(acq_ns * 1000.0);
    fe_ps         = longint'(fe_ns * 1000.0);
    acq_period_ns = real'(acq_ps) / 1000.0;
    fe_period_ns  = real'(fe_ps) / 1000.0;
    acq_high_ns   = real'(acq_ps / 2) / 1000.0;
    acq_low_ns    = acq_period_ns - acq_high_ns;
    fe_high_ns    = real'(fe_ps / 2) / 1000.0;
    fe_low_ns     = fe_period_ns - fe_high_ns;
  endfunction

  initial begin
    clk_acq       = 1'b0;
    acq_last_rise = -100.0;
    acq_next_rise = 1.0e9;
    wait (clocks_on);
    forever begin
      acq_next_rise = $realtime + acq_low_ns;
      #(acq_low_ns - STROBE_NS);
      -> acq_strobe;
      #(STROBE_NS);
      acq_last_rise = $realtime;
      clk_acq       = 1'b1;
      acq_cycle++;
      acq_next_rise = $realtime + acq_period_ns;
      #(acq_period_ns / 4.0);
      -> acq_drive;
      #(acq_high_ns - acq_period_ns / 4.0);
      clk_acq = 1'b0;
    end
  end

  initial begin
    clk_fe       = 1'b0;
    fe_last_rise = -100.0;
    fe_next_rise = 1.0e9;
    wait (clocks_on);
    #(fe_start_ns);
    forever begin
      fe_next_rise = $realtime + fe_low_ns;
      #(fe_low_ns - STROBE_NS);
      -> fe_strobe;
      #(STROBE_NS);
      fe_last_rise = $realtime;
      clk_fe       = 1'b1;
      fe_next_rise = $realtime + fe_period_ns;
      #(fe_period_ns / 4.0);
      -> fe_drive;
      #(fe_high_ns - fe_period_ns / 4.0);
      clk_fe       = 1'b0;
    end
  end

  // A reset edge is kept out of the strobe window of either clock, so that
  // every transfer the bench counts is one the design saw.
  function automatic bit near_edge();
    real now;

    now = $realtime;
    if (acq_next_rise - now < 0.2 && acq_next_rise >= now) return 1'b1;
    if (now - acq_last_rise < 0.05) return 1'b1;
    if (fe_next_rise - now < 0.2 && fe_next_rise >= now) return 1'b1;
    if (now - fe_last_rise < 0.05) return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Packets and cases
  // ==========================================================================
  class packet;
    logic [31:0] words[$];
    longint      cycle;
    longint      first_cycle;

    function logic [7:0] opcode();
      return words[0][23:16];
    endfunction

    function logic [31:0] payload(input int index);
      if (index + 1 < words.size()) return words[index + 1];
      return 32'hxxxx_xxxx;
    endfunction
  endclass

  class case_data;
    string       name;
    logic [3:0]  samples[];
    logic [31:0] twiddle[];
    logic [31:0] code[];
    logic [31:0] command[];
    logic [31:0] expected[];
    logic [31:0] grid[];

    function logic [7:0] opcode();
      return command[3][7:0];
    endfunction

    function int run_bins();
      if (opcode() == OP_MONITOR) return int'(command[4][2:0]);
      return int'(command[6][7:0]) * int'(command[6][10:8]);
    endfunction
  endclass

  function automatic logic [31:0] header(input logic [7:0] opcode, input int length);
    return {MARKER, opcode, 16'(length)};
  endfunction

  function automatic int command_length(input logic [7:0] opcode);
    case (opcode)
      OP_STATUS:       return 0;
      OP_SET_REG:      return 2;
      OP_GET_REG:      return 1;
      OP_LOAD_TWIDDLE: return TWIDDLE_WORDS;
      OP_LOAD_CODE:    return CODE_WORDS;
      OP_SEARCH:       return 3;
      OP_MONITOR:      return 1;
      OP_READ_GRID:    return 1;
      OP_BIST:         return 0;
      default:         return -1;
    endcase
  endfunction

  function automatic int response_length(input logic [7:0] opcode);
    case (opcode)
      RSP_STATUS:    return STATUS_WORDS;
      RSP_ACK:       return 1;
      RSP_REG_VALUE: return 2;
      RSP_SEARCH:    return 8;
      RSP_MONITOR:   return 18;
      RSP_BIST:      return 1;
      RSP_GRID:      return 17;
      RSP_ERROR:     return 2;
      default:       return -1;
    endcase
  endfunction

  function automatic int activity(input packet status);
    logic [31:0] word;

    word = status.payload(1);
    return int'(word[1:0]);
  endfunction

  function automatic logic [31:0] status_bit(input packet status, input int index, input int position);
    logic [31:0] word;

    word = status.payload(index);
    return 32'(word[position]);
  endfunction

  function automatic int capture_state(input packet status, input int buffer);
    logic [31:0] word;

    word = status.payload(1);
    return int'(word[4 + 2 * buffer +: 2]);
  endfunction

  function automatic bit has_ready_capture(input packet status);
    return capture_state(status, 0) == CAP_READY || capture_state(status, 1) == CAP_READY;
  endfunction

  // ==========================================================================
  // Register model
  // ==========================================================================
  logic [31:0] reg_mask  [4] = '{32'h0000_0001, 32'h0000_07FF, 32'h0000_07FF, 32'h0000_00FF};
  logic [31:0] reg_reset [4] = '{32'h0000_0000, 32'h0000_0002, 32'h0000_0554, 32'h0000_0080};
  logic [31:0] reg_model [4];

  // ==========================================================================
  // Sample port
  // ==========================================================================
  logic [3:0]  fe_queue[$];
  longint      fe_pushed;
  longint      fe_popped;
  logic [31:0] fe_count;
  logic [31:0] fe_last_count;
  longint      fe_taken;
  bit          fe_random_fill;
  int          fe_gap_percent;
  logic [31:0] segment_count[longint];

  initial begin
    bit from_queue;
    bit present;

    fe_valid = 1'b0;
    fe_i     = 2'b00;
    fe_q     = 2'b00;
    forever begin
      @(fe_drive);
      present    = 1'b0;
      from_queue = 1'b0;
      if (!(fe_gap_percent > 0 && $urandom_range(99) < fe_gap_percent)) begin
        if (fe_queue.size() > 0) begin
          {fe_i, fe_q} = fe_queue[0];
          from_queue   = 1'b1;
          present      = 1'b1;
        end else if (fe_random_fill) begin
          {fe_i, fe_q} = 4'($urandom);
          present      = 1'b1;
        end
      end
      if (!present) begin
        {fe_i, fe_q} = 4'($urandom);
      end
      fe_valid = present;

      @(fe_strobe);
      if (fe_valid && rst_fe_n === 1'b1) begin
        if (from_queue) begin
          if (segment_count.exists(fe_popped)) begin
            segment_count[fe_popped] = fe_count;
          end
          void'(fe_queue.pop_front());
          fe_popped++;
        end
        fe_last_count = fe_count;
        fe_count      = fe_count + 1;
        fe_taken++;
      end
    end
  end

  // ==========================================================================
  // Command link
  // ==========================================================================
  // Words wait here for the link: bit 33 marks a tlast that expects a
  // command response, bit 32 is tlast.
  logic [33:0] cmd_queue[$];
  longint      cmd_taken;
  int          cmd_gap_percent;
  longint      cmd_last_cycle;
  bit          cmd_watch_release;
  bit          cmd_packet_start;
  logic [31:0] cmd_packet_first;
  logic [31:0] cmd_first_after_release;
  int          outstanding;
  event        cmd_kick;

  // Every input of the design is written by a process of this module, never
  // by a method of the bench class, whose writes the simulator may not
  // propagate into the design's logic until the next clock edge.
  initial begin
    cmd_tvalid       = 1'b0;
    cmd_tlast        = 1'b0;
    cmd_tdata        = 32'h0;
    cmd_packet_start = 1'b1;
    forever begin
      @(acq_drive or cmd_kick);
      if (cmd_queue.size() > 0 && !(cmd_gap_percent > 0 && $urandom_range(99) < cmd_gap_percent)) begin
        cmd_tvalid             = 1'b1;
        {cmd_tlast, cmd_tdata} = cmd_queue[0][32:0];
      end else begin
        cmd_tvalid = 1'b0;
        cmd_tdata  = $urandom;
        cmd_tlast  = 1'($urandom);
      end

      @(acq_strobe);
      if (cmd_tvalid && cmd_tready === 1'b1 && rst_acq_n === 1'b1) begin
        if (cmd_watch_release) begin
          cmd_first_after_release = cmd_tdata;
          cmd_watch_release       = 1'b0;
        end
        if (cmd_packet_start) cmd_packet_first = cmd_tdata;
        cmd_packet_start = cmd_tlast;
        if (cmd_tlast) begin
          if (verbose) $display("%0.3f ns: command 0x%08h", $realtime, cmd_packet_first);
          cmd_last_cycle = acq_cycle + 1;
          if (cmd_queue[0][33]) outstanding++;
        end
        void'(cmd_queue.pop_front());
        cmd_taken++;
      end
    end
  end

  // ==========================================================================
  // Response link
  // ==========================================================================
  // The receiver acts as the far end: it knows nothing of the resets and
  // discards a packet whose tlast does not match its length field.
  packet       responses[$];
  packet       results[$];
  packet       reset_statuses[$];
  logic [31:0] rx_words[$];
  int          rx_expect_status;
  bit          rx_allow_discard;
  bit          rx_cut;
  int          rx_discards;
  int          rx_error_packets;
  int          rsp_ready_percent;
  bit          rsp_hold;
  bit          rsp_stalled;
  longint      rx_first_cycle;
  longint      rx_taken;
  logic [31:0] rsp_held_data;
  logic        rsp_held_last;

  // ==========================================================================
  // Back-pressure on chosen words
  // ==========================================================================
  // With bit 0 of rsp_stall_kinds set, rsp_tready is held low as STATUS
  // word 0 or the header before it is presented, and with bit 1 as
  // SEARCH_RESULT word 4 or word 3. A stall on the word before the chosen
  // one leaves the chosen word waiting behind it inside the design. Packets
  // take turns at stalling both words, the word before alone and the chosen
  // word alone, for 1 to 3 cycles each.
  localparam int STALL_STATUS = 0;
  localparam int STALL_SEARCH = 1;

  bit [1:0] rsp_stall_kinds;
  int       rsp_stall_packets [2];
  int       rsp_stall_before  [2];
  int       rsp_stall_chosen  [2];
  int       rsp_stall_left;
  longint   rsp_stall_key;

  function automatic bit word_stall();
    logic [7:0] opcode;
    int         position;
    int         chosen;
    int         kind;
    int         pattern;
    int         length;

    if (rsp_stall_kinds == 2'b00 || rsp_tvalid !== 1'b1 || rst_acq_n !== 1'b1) return 1'b0;
    position = rx_words.size();
    opcode   = position == 0 ? rsp_tdata[23:16] : rx_words[0][23:16];
    if (opcode === RSP_STATUS && rsp_stall_kinds[STALL_STATUS]) begin
      kind   = STALL_STATUS;
      chosen = 1;
    end else if (opcode === RSP_SEARCH && rsp_stall_kinds[STALL_SEARCH]) begin
      kind   = STALL_SEARCH;
      chosen = 5;
    end else begin
      return 1'b0;
    end
    if (position != chosen - 1 && position != chosen) return 1'b0;

    // plan once for each word presented
    if (rx_taken != rsp_stall_key) begin
      rsp_stall_key = rx_taken;
      if (position == chosen - 1) rsp_stall_packets[kind]++;
      pattern        = (rsp_stall_packets[kind] - 1) % 3;
      length         = 1 + ((rsp_stall_packets[kind] - 1) / 3) % 3;
      rsp_stall_left = 0;
      if (position == chosen - 1 && pattern != 2) rsp_stall_left = length;
      if (position == chosen && pattern != 1) rsp_stall_left = length;
    end
    if (rsp_stall_left == 0) return 1'b0;
    rsp_stall_left--;
    if (position == chosen) rsp_stall_chosen[kind]++;
    else rsp_stall_before[kind]++;
    return 1'b1;
  endfunction

  function automatic void check_word_stalls();
    string names [2];

    names = '{"STATUS word 0", "SEARCH_RESULT word 4"};
    for (int kind = 0; kind < 2; kind++) begin
      if (rsp_stall_kinds[kind]) begin
        if (rsp_stall_before[kind] == 0 || rsp_stall_chosen[kind] == 0) begin
          fail($sformatf("back-pressure on %s: %0d cycles before it and %0d on it, expected both", names[kind],
                         rsp_stall_before[kind], rsp_stall_chosen[kind]));
        end
        note($sformatf("back-pressure on %s in %0d packets: %0d cycles before it, %0d on it", names[kind],
                       rsp_stall_packets[kind], rsp_stall_before[kind], rsp_stall_chosen[kind]));
      end
    end
  endfunction

  // The chosen stalls are computed apart from the random draw, so the
  // runs without them keep their random sequence.
  initial begin
    bit ready;

    rsp_tready = 1'b1;
    forever begin
      @(acq_drive);
      ready      = !rsp_hold && ($urandom_range(99) < rsp_ready_percent);
      rsp_tready = ready && !word_stall();
    end
  end

  function automatic void check_reset_status(input packet status);
    logic [31:0] word;

    check_word("reset status word 0", status.payload(0), BLOCK_ID);
    word = status.payload(1);
    check_word("reset status word 1", word & 32'hFFFF_FEFF, 32'h0);
    if (word[8] !== 1'b1) fail("reset status packet without its reset flag");
    check_word("reset status word 5 (error packets)", status.payload(5), 32'h0);
    check_word("reset status word 6 bits 31:16", status.payload(6) & 32'hFFFF_0000, 32'h0);
    for (int r = 0; r < 4; r++) begin
      check_word($sformatf("reset status register %0d", r), status.payload(7 + r), reg_reset[r]);
    end
    for (int w = 11; w < STATUS_WORDS; w++) begin
      check_word($sformatf("reset status word %0d", w), status.payload(w), 32'h0);
    end
  endfunction

  function automatic void receive_packet();
    packet       received;
    logic [31:0] first;
    logic [7:0]  opcode;
    int          length;
    int          tail;

    first  = rx_words[0];
    length = rx_words.size() - 1;
    if (verbose) begin
      string text;

      text = "";
      for (int i = 0; i < rx_words.size() && i < 12; i++) text = {text, $sformatf(" %08h", rx_words[i])};
      $display("%0.3f ns: response of %0d words:%s", $realtime, rx_words.size(), text);
    end

    // cut by a reset and joined to the first status packet
    if (first[31:24] !== MARKER || int'(first[15:0]) != length) begin
      tail = rx_words.size() - (STATUS_WORDS + 1);
      if (!rx_allow_discard) begin
        fail($sformatf("response of %0d words with header 0x%08h discarded by the far end", rx_words.size(), first));
        return;
      end
      rx_allow_discard = 1'b0;
      rx_discards++;
      if (tail < 1 || rx_words[tail] !== header(RSP_STATUS, STATUS_WORDS)) begin
        fail("a response cut by reset does not end with a status packet");
        return;
      end
      received = new();
      for (int i = tail; i < rx_words.size(); i++) received.words.push_back(rx_words[i]);
      received.cycle = acq_cycle;
      check_reset_status(received);
      if (rx_expect_status > 0) rx_expect_status--;
      return;
    end

    opcode = first[23:16];
    if (response_length(opcode) < 0) begin
      fail($sformatf("response with unknown opcode 0x%02h", opcode));
    end else if (response_length(opcode) != length) begin
      fail($sformatf("response 0x%02h has %0d payload words, expected %0d", opcode, length, response_length(opcode)));
    end

    received             = new();
    received.words       = rx_words;
    received.cycle       = acq_cycle + 1;
    received.first_cycle = rx_first_cycle;

    if (opcode == RSP_STATUS && length == STATUS_WORDS && status_bit(received, 1, 8) === 32'h1) begin
      if (rx_expect_status == 0) begin
        fail("status packet marked as sent after a reset, with none due");
      end else begin
        rx_expect_status--;
      end
      rx_allow_discard = 1'b0;
      check_reset_status(received);
      reset_statuses.push_back(received);
      return;
    end

    if (rx_expect_status > 0) begin
      fail($sformatf("response 0x%02h sent ahead of the status packets after reset", opcode));
      rx_expect_status = 0;
    end
    rx_allow_discard = 1'b0;

    if (opcode == RSP_SEARCH || opcode == RSP_MONITOR || opcode == RSP_BIST) begin
      results.push_back(received);
    end else begin
      if (outstanding == 0) begin
        fail($sformatf("response 0x%02h (word 1 0x%08h) with no command waiting for it", opcode, received.payload(0)));
      end else begin
        outstanding--;
      end
      if (opcode == RSP_ERROR) rx_error_packets++;
      responses.push_back(received);
    end
  endfunction

  initial begin
    forever begin
      @(acq_strobe);
      if (rst_acq_n !== 1'b1) begin
        rsp_stalled = 1'b0;
      end else if (acq_cycle > 0) begin
        if (rsp_stalled) begin
          if (rsp_tvalid !== 1'b1 || rsp_tdata !== rsp_held_data || rsp_tlast !== rsp_held_last) begin
            fail("rsp_tvalid, rsp_tdata or rsp_tlast changed while rsp_tready was low");
          end
        end
        if (rx_words.size() > 0 && !rx_cut && rsp_tvalid !== 1'b1) begin
          fail("rsp_tvalid dropped inside a response packet");
          rx_cut = 1'b1;
        end
        // payload words may be unknown where their values are not specified
        if (rsp_tvalid === 1'b1 && ($isunknown(rsp_tlast) || (rx_words.size() == 0 && $isunknown(rsp_tdata)))) begin
          fail("rsp_tlast or a response header unknown while rsp_tvalid is high");
        end

        rsp_stalled = 1'b0;
        if (rsp_tvalid === 1'b1 && rsp_tready === 1'b1) begin
          if (rx_words.size() == 0) rx_first_cycle = acq_cycle + 1;
          rx_words.push_back(rsp_tdata);
          rx_taken++;
          if (rsp_tlast === 1'b1) begin
            receive_packet();
            rx_words = {};
            rx_cut   = 1'b0;
          end else if (rx_words.size() > 4096) begin
            fail("response packet longer than 4,096 words");
            rx_words = {};
          end
        end else if (rsp_tvalid === 1'b1) begin
          rsp_stalled   = 1'b1;
          rsp_held_data = rsp_tdata;
          rsp_held_last = rsp_tlast;
        end
      end
    end
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================
  real    acq_reset_fall;
  bit     acq_released_once;
  longint acq_release_cycle;
  longint held_cycle;
  bit     ready_check;
  int     bist_done_rises;
  int     bist_done_falls;
  logic   bist_done_seen;

  initial begin
    bist_done_seen = 1'b0;
    forever begin
      @(acq_strobe);
      // From a random start state the first reset acts at the first clock
      // edge, since no edge of its own reaches the flip-flops.
      if (rst_acq_n !== 1'b1) begin
        if ($realtime - acq_reset_fall > 0.5 && (acq_released_once || acq_cycle > 0)) begin
          if (cmd_tready !== 1'b0) fail("cmd_tready is not low during rst_acq_n");
          if (rsp_tvalid !== 1'b0) fail("rsp_tvalid is not low during rst_acq_n");
          if (rsp_tlast !== 1'b0) fail("rsp_tlast is not low during rst_acq_n");
          if (bist_done !== 1'b0) fail("bist_done is not low during rst_acq_n");
          if (bist_fail !== 1'b0) fail("bist_fail is not low during rst_acq_n");
        end
        bist_done_seen = 1'b0;
      end else if (acq_cycle > 0) begin
        if ($isunknown({cmd_tready, rsp_tvalid, bist_done, bist_fail})) begin
          fail("cmd_tready, rsp_tvalid, bist_done or bist_fail unknown outside reset");
        end
        // low only after a command ended while the response before it waited
        if (outstanding >= 2) held_cycle = acq_cycle;
        if (ready_check && cmd_tready !== 1'b1 && acq_cycle - held_cycle > READY_GRACE &&
            acq_cycle - acq_release_cycle > READY_GRACE) begin
          fail($sformatf("cmd_tready low with %0d command responses waiting", outstanding));
        end
        if (bist_done === 1'b1 && bist_done_seen === 1'b0) bist_done_rises++;
        if (bist_done === 1'b0 && bist_done_seen === 1'b1) bist_done_falls++;
        bist_done_seen = bist_done;
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  localparam logic [1:0] RESET_ACQ_LOW  = 2'b00;
  localparam logic [1:0] RESET_ACQ_HIGH = 2'b01;
  localparam logic [1:0] RESET_FE_LOW   = 2'b10;
  localparam logic [1:0] RESET_FE_HIGH  = 2'b11;

  real        acq_reset_min_ns;
  real        fe_reset_min_ns;
  logic [1:0] reset_actions[$];
  real        reset_delays[$];
  event       reset_kick;

  task automatic step_off_edges();
    while (near_edge()) #(0.3);
  endtask

  function automatic void acq_reset_asserted();
    acq_reset_fall = $realtime;
    rx_cut         = rx_cut || rx_words.size() > 0;
    outstanding    = 0;
    rsp_stalled    = 1'b0;
    reg_model      = reg_reset;
  endfunction

  function automatic void acq_reset_released();
    acq_released_once = 1'b1;
    acq_release_cycle = acq_cycle;
    rx_expect_status  = 2;
    rx_allow_discard  = rx_words.size() > 0;
    rx_error_packets  = 0;
    cmd_watch_release = 1'b1;
  endfunction

  initial begin
    rst_acq_n = 1'b1;
    rst_fe_n  = 1'b1;
    forever begin
      @(reset_kick);
      while (reset_actions.size() > 0) begin
        if (reset_delays[0] > 0.0) #(reset_delays[0]);
        step_off_edges();
        case (reset_actions[0])
          RESET_ACQ_LOW: begin
            rst_acq_n = 1'b0;
            acq_reset_asserted();
          end
          RESET_ACQ_HIGH: begin
            rst_acq_n = 1'b1;
            acq_reset_released();
            if (cmd_queue.size() > 0 && !near_edge()) -> cmd_kick;
          end
          RESET_FE_LOW: begin
            rst_fe_n = 1'b0;
            fe_count = 32'h0;
          end
          default: begin
            rst_fe_n = 1'b1;
          end
        endcase
        void'(reset_actions.pop_front());
        void'(reset_delays.pop_front());
      end
    end
  end

  // test inputs, set by the bench procedures
  logic test_mode_next;
  logic bist_start_next;

  initial begin
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = 8'h00;
    bist_start      = 1'b0;
    test_mode_next  = 1'b0;
    bist_start_next = 1'b0;
    forever begin
      @(acq_drive);
      test_mode  = test_mode_next;
      bist_start = bist_start_next;
    end
  end

  // ==========================================================================
  // Macro sites
  // ==========================================================================
  // The sites of tests/bench/macro_sites.sv are bound into the macro models
  // by the second bench alone, since the design's own bench may not reach
  // inside the design. They check the pin rules of every macro, force the
  // stuck read data bit selected here, and register below. Without that
  // file every run but macro_faults builds and runs, with no pin rule
  // checked.
  localparam int MACROS = 16;

  int   stuck_sites [MACROS];
  int   stuck_strays;
  int   stuck_macro;
  int   stuck_port;
  int   stuck_bit;
  logic stuck_value;
  event stuck_update;

  // number and block count of the last search or monitor run sent
  int   grid_run;
  int   grid_blocks;

  // ==========================================================================
  // Cases
  // ==========================================================================
  logic [3:0]  file_samples  [CAPTURE_SAMPLES];
  logic [31:0] file_twiddle  [TWIDDLE_WORDS];
  logic [31:0] file_code     [CODE_WORDS];
  logic [31:0] file_command  [8];
  logic [31:0] file_expected [18];
  logic [31:0] file_grid     [GRID_POINTS];

  function automatic bit case_present(input string name);
    int descriptor;

    descriptor = $fopen({CASE_ROOT, name, "/samples.hex"}, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic void case_command(input case_data c, output logic [31:0] words[$]);
    int length;

    length = command_length(c.opcode());
    words  = '{header(c.opcode(), length)};
    for (int i = 0; i < length; i++) words.push_back(c.command[4 + i]);
  endfunction

  // search packet of the case with another bin count, block count or first bin
  function automatic void search_command(input case_data c, input int first_bin, input int bin_count, input int blocks,
                                         output logic [31:0] words[$]);
    words = '{header(OP_SEARCH, 3), c.command[4] + 32'(first_bin) * c.command[5], c.command[5],
              {21'h0, 3'(blocks), 8'(bin_count)}};
  endfunction

  // every bin at the frequency of bin first_bin of the case
  function automatic void repeat_command(input case_data c, input int first_bin, input int bin_count,
                                         output logic [31:0] words[$]);
    words = '{header(OP_SEARCH, 3), c.command[4] + 32'(first_bin) * c.command[5], 32'h0,
              {21'h0, 3'(c.command[6][10:8]), 8'(bin_count)}};
  endfunction

  // cycles a run of this many bins may take, twice the throughput bound
  function automatic longint run_timeout(input int bin_count);
    return longint'(bin_count) * 2 * BIN_CYCLES_MAX + 40000;
  endfunction

  function automatic longint capture_cycles();
    return longint'(real'(CAPTURE_SAMPLES) * fe_period_ns / acq_period_ns) + 2000;
  endfunction

  // ==========================================================================
  // Peak finder of the specification, for grids that the bench reads back
  // ==========================================================================
  function automatic void find_peak(input logic [31:0] grid[], input int half_width,
                                    output int delay, output logic [31:0] peak, output logic [31:0] runner_up);
    delay     = 0;
    peak      = grid[0];
    runner_up = 32'h0;
    for (int d = 1; d < GRID_POINTS; d++) begin
      if (grid[d] > peak) begin
        peak  = grid[d];
        delay = d;
      end
    end
    for (int d = 0; d < GRID_POINTS; d++) begin
      int distance;

      distance = d > delay ? d - delay : delay - d;
      if (GRID_POINTS - distance < distance) distance = GRID_POINTS - distance;
      if (distance > half_width && grid[d] > runner_up) runner_up = grid[d];
    end
  endfunction

  function automatic logic [31:0] peak_ratio(input logic [31:0] peak, input logic [31:0] runner_up);
    longint unsigned ratio;

    if (runner_up == 0) return 32'h0001_FFFF;
    ratio = (longint'(peak) * 256) / longint'(runner_up);
    if (ratio > 65535) ratio = 65535;
    return 32'(ratio);
  endfunction

  // ==========================================================================
  // One block of a case four times over
  // ==========================================================================
  // At F0 = dF = 0 every block is wiped alike, so a four-block search of four
  // copies of one block adds four equal grids. Its blocks 2 and 3 are read
  // from the second macro of the capture buffer, which no case of one or two
  // blocks reaches.
  function automatic case_data four_block_case(input case_data c);
    case_data    repeated;
    logic [31:0] peak;
    logic [31:0] runner_up;
    int          delay;

    if (c.opcode() != OP_SEARCH || c.command[4] != 32'h0 || c.command[5] != 32'h0 || c.command[6] != 32'h101) begin
      fail($sformatf("case %s is not a search of one block in one bin at 0 Hz", c.name));
      return null;
    end

    repeated            = new();
    repeated.name       = {c.name, " over four blocks"};
    repeated.twiddle    = c.twiddle;
    repeated.code       = c.code;
    repeated.command    = c.command;
    repeated.command[6] = 32'h401;
    repeated.samples    = new[CAPTURE_SAMPLES];
    repeated.grid       = new[GRID_POINTS];
    repeated.expected   = new[18];
    foreach (repeated.samples[i]) repeated.samples[i] = c.samples[i % BLOCK_SAMPLES];
    foreach (repeated.grid[d]) begin
      if (c.grid[d] > 32'h3FFF_FFFF) begin
        fail($sformatf("case %s: grid[%0d] would saturate over four blocks", c.name, d));
        return null;
      end
      repeated.grid[d] = 32'h4 * c.grid[d];
    end

    find_peak(repeated.grid, int'(c.command[0][10:0]), delay, peak, runner_up);
    repeated.expected[0] = 32'(delay);
    repeated.expected[1] = 32'h0;
    repeated.expected[2] = peak;
    repeated.expected[3] = runner_up;
    repeated.expected[4] = peak_ratio(peak, runner_up);
    repeated.expected[5] = 32'h0;
    repeated.expected[6] = 32'h0;
    check_word({repeated.name, " delay against the case"}, repeated.expected[0], c.expected[0]);
    check_word({repeated.name, " ratio against the case"}, repeated.expected[4], c.expected[4]);
    return repeated;
  endfunction

  // ==========================================================================
  // Bench procedures
  // ==========================================================================
  // Static methods of a class are compiled once, where tasks of the module
  // would be copied into every call.
  class bench_tasks;

    // ========================================================================
    // Waits, samples and packets
    // ========================================================================
    static task automatic wait_cycles(input longint count);
      repeat (count) @(posedge clk_acq);
    endtask

    static task automatic wait_fe_cycles(input longint count);
      repeat (count) @(posedge clk_fe);
    endtask

    static task automatic push_samples(input logic [3:0] samples[], output longint position);
      position                = fe_pushed;
      segment_count[position] = 32'hFFFF_FFFF;
      foreach (samples[i]) begin
        fe_queue.push_back(samples[i]);
      end
      fe_pushed += samples.size();
    endtask

    static task automatic push_random_samples(input int count);
      for (int i = 0; i < count; i++) begin
        fe_queue.push_back(4'($urandom));
      end
      fe_pushed += count;
    endtask

    // wait until the queue is sent and the FIFO has had time to drain
    static task automatic drain_samples();
      longint waited;

      waited = 0;
      while (fe_queue.size() > 0 && waited < 4000000) begin
        @(posedge clk_fe);
        waited++;
      end
      wait_cycles(48);
    endtask

    // Queues one packet up to word last_at (default the final word), which
    // carries tlast, and waits until the design has taken it.
    static task automatic send_packet(input logic [31:0] words[$], input int last_at = -1,
                                      input bit expect_response = 1'b1);
      longint target;
      longint waited;

      if (last_at < 0) last_at = words.size() - 1;
      while (cmd_queue.size() > 0) @(acq_strobe);

      // a run that the grid sites follow
      if (!expect_response && last_at == words.size() - 1) begin
        if (words[0] == header(OP_SEARCH, 3)) begin
          grid_run++;
          grid_blocks = int'(words[3][10:8]);
        end else if (words[0] == header(OP_MONITOR, 1)) begin
          grid_run++;
          grid_blocks = int'(words[1][2:0]);
        end
      end
      target = cmd_taken + last_at + 1;
      for (int i = 0; i <= last_at; i++) begin
        cmd_queue.push_back({expect_response && i == last_at, i == last_at, words[i]});
      end

      // start at once when well clear of both edges
      if (acq_next_rise - $realtime > 0.3 && $realtime - acq_last_rise > 0.3) -> cmd_kick;

      waited = 0;
      while (cmd_taken < target) begin
        @(posedge clk_acq);
        waited++;
        if (waited > 200000) begin
          fail($sformatf("packet 0x%08h not taken in %0d cycles", words[0], waited));
          cmd_queue = {};
          return;
        end
      end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    // actions for the reset process, each after its delay
    static task automatic apply_resets(input logic [1:0] actions[$], input real delays[$]);
      foreach (actions[i]) begin
        reset_actions.push_back(actions[i]);
        reset_delays.push_back(delays[i]);
      end
      -> reset_kick;
      while (reset_actions.size() > 0) #(0.5);
    endtask

    static task automatic assert_acq_reset();
      apply_resets('{RESET_ACQ_LOW}, '{0.0});
    endtask

    static task automatic release_acq_reset();
      apply_resets('{RESET_ACQ_HIGH}, '{0.0});
    endtask

    static task automatic assert_fe_reset();
      apply_resets('{RESET_FE_LOW}, '{0.0});
    endtask

    static task automatic release_fe_reset();
      apply_resets('{RESET_FE_HIGH}, '{0.0});
    endtask

    static task automatic pulse_acq_reset(input real low_ns = 0.0);
      if (low_ns < acq_reset_min_ns) low_ns = acq_reset_min_ns;
      apply_resets('{RESET_ACQ_LOW, RESET_ACQ_HIGH}, '{0.0, low_ns});
    endtask

    static task automatic pulse_fe_reset(input real low_ns = 0.0);
      if (low_ns < fe_reset_min_ns) low_ns = fe_reset_min_ns;
      apply_resets('{RESET_FE_LOW, RESET_FE_HIGH}, '{0.0, low_ns});
    endtask

    // ========================================================================
    // Commands
    // ========================================================================
    static task automatic take_response(output packet received, input string what, input longint timeout = 4000);
      longint waited;

      waited = 0;
      while (responses.size() == 0 && waited < timeout) begin
        @(posedge clk_acq);
        waited++;
      end
      if (responses.size() == 0) begin
        fail($sformatf("no response to %s within %0d cycles", what, timeout));
        received = null;
        return;
      end
      received = responses.pop_front();
    endtask

    static task automatic take_result(output packet received, input string what, input longint timeout);
      longint waited;

      waited = 0;
      while (results.size() == 0 && waited < timeout) begin
        @(posedge clk_acq);
        waited++;
      end
      if (results.size() == 0) begin
        fail($sformatf("no result of %s within %0d cycles", what, timeout));
        received = null;
        return;
      end
      received = results.pop_front();
    endtask

    static task automatic expect_response(input logic [7:0] opcode, output packet received, input string what);
      take_response(received, what);
      if (received == null) return;
      if (received.opcode() !== opcode) begin
        fail($sformatf("%s answered by 0x%08h 0x%08h 0x%08h, expected opcode 0x%02h", what,
                       received.words[0], received.payload(0), received.payload(1), opcode));
      end
    endtask

    static task automatic expect_error(input int code, input logic [31:0] first, input string what);
      packet received;

      take_response(received, what);
      if (received == null) return;
      if (received.words[0] !== header(RSP_ERROR, 2) || received.payload(0) !== 32'(code) ||
          received.payload(1) !== first) begin
        fail($sformatf("%s answered by 0x%08h 0x%08h 0x%08h, expected error %0d for 0x%08h", what,
                       received.words[0], received.payload(0), received.payload(1), code, first));
      end
    endtask

    // packet of one header and payload, sent and answered by an error
    static task automatic command_error(input logic [31:0] words[$], input int code, input string what,
                                       input int last_at = -1);
      send_packet(words, last_at);
      expect_error(code, words[0], what);
    endtask

    static function automatic void check_status(input packet status, input bit exact_errors);
      logic [31:0] word;

      check_word("status word 0", status.payload(0), BLOCK_ID);
      word = status.payload(1);
      check_word("status word 1 bits 31:8", word & 32'hFFFF_FF00, 32'h0);
      check_word("status word 6 bits 31:17", status.payload(6) & 32'hFFFE_0000, 32'h0);
      for (int r = 0; r < 4; r++) begin
        check_word($sformatf("status register %0d", r), status.payload(7 + r), reg_model[r]);
      end
      for (int w = 11; w < STATUS_WORDS; w++) begin
        check_word($sformatf("status word %0d", w), status.payload(w), 32'h0);
      end
      if (exact_errors) begin
        check_word("status word 5 (error packets)", status.payload(5), 32'(rx_error_packets));
      end
    endfunction

    static task automatic get_status(output packet status, input bit exact_errors = 1'b1);
      logic [31:0] words[$];

      words = '{header(OP_STATUS, 0)};
      send_packet(words);
      expect_response(RSP_STATUS, status, "STATUS");
      if (status == null) return;
      check_status(status, exact_errors);
    endtask

    static task automatic set_reg(input int address, input logic [31:0] value);
      logic [31:0] words[$];
      packet       received;

      words = '{header(OP_SET_REG, 2), 32'(address), value};
      send_packet(words);
      expect_response(RSP_ACK, received, "SET_REG");
      if (received == null) return;
      check_word("ACK of SET_REG", received.payload(0), words[0]);
      if (address < 4) reg_model[address] = value & reg_mask[address];
    endtask

    static task automatic get_reg(input int address, output logic [31:0] value);
      logic [31:0] words[$];
      packet       received;

      words = '{header(OP_GET_REG, 1), 32'(address)};
      send_packet(words);
      expect_response(RSP_REG_VALUE, received, "GET_REG");
      value = 32'hxxxx_xxxx;
      if (received == null) return;
      check_word("REG_VALUE address", received.payload(0), 32'(address));
      value = received.payload(1);
      if (address < 4) check_word($sformatf("REG_VALUE of register %0d", address), value, reg_model[address]);
    endtask

    static task automatic load_table(input logic [7:0] opcode, input logic [31:0] table_words[]);
      logic [31:0] words[$];
      packet       received;

      words = '{header(opcode, table_words.size())};
      foreach (table_words[i]) words.push_back(table_words[i]);
      send_packet(words);
      expect_response(RSP_ACK, received, $sformatf("load 0x%02h", opcode));
      if (received == null) return;
      check_word("ACK of a table load", received.payload(0), words[0]);
    endtask

    static task automatic read_grid(input int first, output logic [31:0] values[16]);
      logic [31:0] words[$];
      packet       received;

      words = '{header(OP_READ_GRID, 1), 32'(first)};
      send_packet(words);
      expect_response(RSP_GRID, received, "READ_GRID");
      foreach (values[i]) values[i] = 32'hxxxx_xxxx;
      if (received == null) return;
      check_word("GRID_DATA first index", received.payload(0), 32'(first));
      foreach (values[i]) values[i] = received.payload(1 + i);
    endtask

    static task automatic check_tables(input bit twiddle_valid, input bit code_valid, input string what);
      packet status;

      get_status(status);
      if (status == null) return;
      if (status_bit(status, 1, 2) !== 32'(twiddle_valid)) fail($sformatf("twiddle table valid is wrong %s", what));
      if (status_bit(status, 1, 3) !== 32'(code_valid)) fail($sformatf("code spectrum valid is wrong %s", what));
    endtask

    static task automatic check_activity(input int expected, input string what);
      packet status;

      get_status(status, 1'b0);
      if (status == null) return;
      if (activity(status) != expected) begin
        fail($sformatf("activity is %0d %s, expected %0d", activity(status), what, expected));
      end
    endtask

    static task automatic load_case(input string name, output case_data loaded);
      string path;

      loaded = null;
      if (!case_present(name)) begin
        fail($sformatf("case %s is missing", name));
        return;
      end
      path = {CASE_ROOT, name, "/"};
      foreach (file_expected[i]) file_expected[i] = 32'hxxxx_xxxx;
      $readmemh({path, "samples.hex"}, file_samples);
      $readmemh({path, "twiddle.hex"}, file_twiddle);
      $readmemh({path, "code.hex"}, file_code);
      $readmemh({path, "command.hex"}, file_command);
      $readmemh({path, "expect.hex"}, file_expected);
      $readmemh({path, "grid.hex"}, file_grid);

      loaded          = new();
      loaded.name     = name;
      loaded.samples  = new[CAPTURE_SAMPLES];
      loaded.twiddle  = new[TWIDDLE_WORDS];
      loaded.code     = new[CODE_WORDS];
      loaded.command  = new[8];
      loaded.expected = new[18];
      loaded.grid     = new[GRID_POINTS];
      foreach (file_samples[i]) loaded.samples[i] = file_samples[i];
      foreach (file_twiddle[i]) loaded.twiddle[i] = file_twiddle[i];
      foreach (file_code[i]) loaded.code[i] = file_code[i];
      foreach (file_command[i]) loaded.command[i] = file_command[i];
      foreach (file_expected[i]) loaded.expected[i] = file_expected[i];
      foreach (file_grid[i]) loaded.grid[i] = file_grid[i];
      if (loaded.opcode() != OP_SEARCH && loaded.opcode() != OP_MONITOR) begin
        fail($sformatf("case %s has opcode 0x%02h", name, loaded.opcode()));
      end
    endtask

    static task automatic configure_case(input case_data c);
      set_reg(REG_EXCLUSION, c.command[0]);
      set_reg(REG_IFFT_SCALE, c.command[1]);
      set_reg(REG_THRESHOLD, c.command[2]);
      load_table(OP_LOAD_TWIDDLE, c.twiddle);
      load_table(OP_LOAD_CODE, c.code);
    endtask

    static task automatic check_search_result(input case_data c, input packet result, input logic [31:0] start,
                                       input longint port_cycles, input string what);
      if (result == null) return;
      if (result.opcode() != RSP_SEARCH) begin
        fail($sformatf("%s: result opcode 0x%02h", what, result.opcode()));
        return;
      end
      for (int w = 0; w < 7; w++) begin
        logic [31:0] expected;

        expected = c.expected[w];
        if (w == 5) expected = expected + start;
        check_word($sformatf("%s result word %0d", what, w), result.payload(w), expected);
      end
      if (result.payload(7) == 32'h0 || longint'(result.payload(7)) > port_cycles) begin
        fail($sformatf("%s result word 7 is %0d cycles, %0d passed at the ports", what, result.payload(7),
                       port_cycles));
      end
    endtask

    static task automatic check_monitor_result(input case_data c, input packet result, input string what);
      if (result == null) return;
      if (result.opcode() != RSP_MONITOR) begin
        fail($sformatf("%s: result opcode 0x%02h", what, result.opcode()));
        return;
      end
      for (int w = 0; w < 18; w++) begin
        check_word($sformatf("%s result word %0d", what, w), result.payload(w), c.expected[w]);
      end
    endtask

    static task automatic check_grid(input case_data c, input string what);
      logic [31:0] values[16];
      int          mismatches;

      mismatches = 0;
      for (int first = 0; first < GRID_POINTS; first += 16) begin
        read_grid(first, values);
        for (int i = 0; i < 16; i++) begin
          if (values[i] !== c.grid[first + i]) begin
            mismatches++;
            if (mismatches <= 4) begin
              fail($sformatf("%s grid[%0d] is 0x%08h, expected 0x%08h", what, first + i, values[i], c.grid[first + i]));
            end
          end
        end
      end

      // indices wrap modulo 2,048
      read_grid(GRID_POINTS - 8, values);
      for (int i = 0; i < 16; i++) begin
        if (values[i] !== c.grid[(GRID_POINTS - 8 + i) % GRID_POINTS]) mismatches++;
      end
      if (mismatches > 0) fail($sformatf("%s grid differs in %0d reads", what, mismatches));
    endtask

    static task automatic wait_segment_sent(input longint position, input int length);
      longint waited;

      waited = 0;
      while (fe_popped < position + length && waited < 4000000) begin
        @(posedge clk_fe);
        waited++;
      end
    endtask

    // poll until the capture of the segment at position is READY
    static task automatic wait_capture_ready(input longint position, input string what);
      packet       status;
      logic [31:0] start;
      int          polls;

      wait_segment_sent(position, CAPTURE_SAMPLES);
      start = segment_count[position];
      polls = 0;
      forever begin
        wait_cycles(16);
        get_status(status, 1'b0);
        if (status == null) return;
        if (has_ready_capture(status) && status.payload(4) === start) return;
        polls++;
        if (polls > 200) begin
          fail($sformatf("%s: capture starting at sample %0d never became READY (status word 1 0x%08h, word 4 0x%08h)",
                         what, start, status.payload(1), status.payload(4)));
          return;
        end
      end
    endtask

    // run the case's command on a READY capture and check it all
    static task automatic run_case_command(input case_data c, input logic [31:0] start, input bit check_grid_too);
      logic [31:0] words[$];
      packet       result;
      longint      issued;

      case_command(c, words);
      send_packet(words, -1, 1'b0);
      issued = cmd_last_cycle;
      take_result(result, c.name, run_timeout(c.run_bins()) + capture_cycles());
      if (result == null) return;
      if (c.opcode() == OP_SEARCH) begin
        check_search_result(c, result, start, result.cycle - issued, c.name);
      end else begin
        check_monitor_result(c, result, c.name);
      end
      if (check_grid_too) check_grid(c, c.name);
    endtask

    // ========================================================================
    // Start of every run
    // ========================================================================
    static task automatic recover_after_acq_reset(input logic [31:0] first_packet[$], input string what);
      longint waited;

      send_packet(first_packet);
      expect_error(ERR_RESYNC, cmd_first_after_release, {"first packet after reset ", what});
      waited = 0;
      while (rx_expect_status > 0 && waited < 2000) begin
        @(posedge clk_acq);
        waited++;
      end
      if (rx_expect_status > 0) fail($sformatf("%0d status packets missing after reset %s", rx_expect_status, what));
      reset_statuses = {};
    endtask

    static task automatic start_bench(input bit random_order);
      logic [31:0] words[$];
      real         hold_ns;

      reg_model      = reg_reset;
      ready_check    = 1'b1;
      acq_reset_fall = 0.0;
      clocks_on      = 1'b1;

      // a falling edge for the asynchronous resets
      #(1.0);
      apply_resets('{RESET_ACQ_LOW, RESET_FE_LOW}, '{0.0, 0.0});
      hold_ns = 4.0 * fe_period_ns + real'($urandom_range(1000)) / 10.0;
      #(hold_ns);
      if (random_order && $urandom_range(1) == 1) begin
        release_acq_reset();
        #(real'($urandom_range(2000)) / 10.0);
        release_fe_reset();
      end else begin
        release_fe_reset();
        #(real'($urandom_range(200)) / 10.0);
        release_acq_reset();
      end
      words = '{header(OP_STATUS, 0)};
      recover_after_acq_reset(words, "at start");
    endtask

    static task automatic finish_bench();
      wait_cycles(200);
      if (responses.size() > 0) fail($sformatf("%0d responses left unread", responses.size()));
      if (results.size() > 0) begin
        fail($sformatf("%0d results left unread, first opcode 0x%02h", results.size(), results[0].opcode()));
      end
      if (reset_statuses.size() > 0) fail("status packets after reset left unread");
      if (outstanding != 0) fail($sformatf("%0d command responses never came", outstanding));
      check_word_stalls();
      $display("simulated %0.1f us, %0d clk_acq cycles", $realtime / 1000.0, acq_cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // ========================================================================
    // Runs
    // ========================================================================
    // ------------------------------------------------------------------------
    // One case from the start: the search waits for its capture
    // ------------------------------------------------------------------------
    static task automatic run_single_case(input string name);
      case_data    c;
      logic [31:0] words[$];
      logic [31:0] value;
      logic [31:0] dropped;
      longint      position;
      longint      issued;
      packet       result;
      packet       status;

      load_case(name, c);
      if (c == null) return;
      configure_case(c);
      check_tables(1'b1, 1'b1, "after both loads");
      for (int r = 1; r < 4; r++) get_reg(r, value);

      // with the writer off, samples are discarded and not counted as dropped
      get_status(status);
      dropped = status == null ? 32'h0 : status.payload(3);
      push_random_samples(100 + $urandom_range(100));
      drain_samples();
      get_status(status);
      if (status != null) begin
        check_word("samples dropped with CAPTURE_CTRL 0", status.payload(3), dropped);
        if (has_ready_capture(status)) fail("a capture became READY with CAPTURE_CTRL 0");
      end

      set_reg(REG_CAPTURE_CTRL, 32'h1);
      push_samples(c.samples, position);
      case_command(c, words);
      send_packet(words, -1, 1'b0);
      issued = cmd_last_cycle;

      // the run waits for the capture
      wait_cycles(200);
      get_status(status, 1'b0);
      if (status != null) begin
        if (activity(status) != (c.opcode() == OP_SEARCH ? ACT_SEARCH : ACT_MONITOR)) begin
          fail($sformatf("activity %0d while the run waits for its capture", activity(status)));
        end
        if (capture_state(status, 0) != CAP_FILLING && capture_state(status, 1) != CAP_FILLING) begin
          fail($sformatf("no capture FILLING while samples stream (status word 1 0x%08h)", status.payload(1)));
        end
      end

      take_result(result, name, capture_cycles() + run_timeout(c.run_bins()));
      if (result != null) begin
        if (c.opcode() == OP_SEARCH) begin
          check_search_result(c, result, segment_count[position], result.cycle - issued, name);
        end else begin
          check_monitor_result(c, result, name);
        end
      end
      check_grid(c, name);

      // the searched capture is free again
      get_status(status);
      if (status != null && (capture_state(status, 0) > CAP_FILLING || capture_state(status, 1) > CAP_FILLING)) begin
        fail($sformatf("capture still READY or BUSY after the run (status word 1 0x%08h)", status.payload(1)));
      end
      if (status != null) begin
        check_word("status word 2 (last sample)", status.payload(2), fe_last_count);
        check_word("status word 1 activity", 32'(activity(status)), ACT_IDLE);
      end
    endtask

    // ------------------------------------------------------------------------
    // Several cases, each capture filling while the one before is searched
    // ------------------------------------------------------------------------
    // The list must hold a search that clips followed directly by one that
    // does not, which shows the flag cleared at the start of a search, and
    // the monitor case at its bound.
    static function automatic bit clips(input case_data c);
      logic [31:0] word;

      if (c.opcode() != OP_SEARCH) return 1'b0;
      word = c.expected[4];
      return word[CLIP_BIT] === 1'b1;
    endfunction

    static function automatic void check_clip_order(input case_data cases[$]);
      int clipping;
      int cleared;
      bit bound_seen;

      clipping   = 0;
      cleared    = 0;
      bound_seen = 1'b0;
      // Counted in separate loops, since the simulator lost an increment
      // made in an if nested within another.
      foreach (cases[i]) begin
        if (clips(cases[i])) clipping++;
      end
      for (int i = 0; i + 1 < cases.size(); i++) begin
        if (clips(cases[i]) && cases[i + 1].opcode() == OP_SEARCH && !clips(cases[i + 1])) cleared++;
      end
      foreach (cases[i]) begin
        if (cases[i].name == "monitor_bound") begin
          bound_seen = 1'b1;
          check_word("monitor_bound bin 0 power", cases[i].expected[3], 32'(MONITOR_BOUND));
          check_word("monitor_bound grid[0]", cases[i].grid[0], 32'(MONITOR_BOUND));
        end
      end
      if (clipping < 3) fail($sformatf("%0d cases clip, expected at least 3", clipping));
      if (cleared == 0) fail("no search that clips is followed directly by one that does not");
      if (!bound_seen) fail("case monitor_bound is not in the list");
      note($sformatf("%0d cases clip, %0d followed directly by a search that does not", clipping, cleared));
    endfunction

    static task automatic run_case_sequence(input string names[$]);
      case_data cases[$];
      case_data repeated;
      longint   positions[$];
      longint   position;
      packet    status;
      int       four_block_runs;
      bit [1:0] four_block_buffers;

      foreach (names[i]) begin
        case_data c;

        if (names[i] == "zero" && !case_present("zero")) begin
          note("case zero is absent");
          continue;
        end
        load_case(names[i], c);
        if (c != null) cases.push_back(c);
      end
      if (cases.size() == 0) return;
      check_clip_order(cases);

      // the wrap case over four blocks, once in each capture buffer
      repeated = null;
      foreach (cases[i]) begin
        if (cases[i].name == "wrap") repeated = four_block_case(cases[i]);
      end
      if (repeated != null) begin
        cases.push_back(repeated);
        cases.push_back(repeated);
      end
      four_block_runs    = 0;
      four_block_buffers = 2'b00;

      set_reg(REG_CAPTURE_CTRL, 32'h1);
      push_samples(cases[0].samples, position);
      positions.push_back(position);
      for (int i = 0; i < cases.size(); i++) begin
        wait_capture_ready(positions[i], cases[i].name);
        if (i + 1 < cases.size()) begin
          push_samples(cases[i + 1].samples, position);
          positions.push_back(position);
        end
        configure_case(cases[i]);

        // bit 15 of each twiddle half is ignored
        if (cases[i].name == "twiddle") begin
          logic [31:0] marked[];

          marked = new[TWIDDLE_WORDS];
          foreach (marked[k]) marked[k] = cases[i].twiddle[k] | 32'h8000_8000;
          load_table(OP_LOAD_TWIDDLE, marked);
        end

        if (cases[i] == repeated) begin
          get_status(status, 1'b0);
          if (status != null) begin
            for (int b = 0; b < 2; b++) begin
              if (capture_state(status, b) == CAP_READY) four_block_buffers[b] = 1'b1;
            end
          end
          four_block_runs++;
        end
        run_case_command(cases[i], segment_count[positions[i]], 1'b1);
      end

      if (four_block_runs > 0 && four_block_buffers != 2'b11) begin
        fail($sformatf("the four-block searches found READY captures in buffers %b, expected both", four_block_buffers));
      end
    endtask

    // ------------------------------------------------------------------------
    // Packets, framing, registers and every error code
    // ------------------------------------------------------------------------
    static task automatic run_packets();
      case_data    c;
      longint      taken_before;
      logic [31:0] words[$];
      logic [31:0] value;
      logic [31:0] junk[];
      packet       status;
      packet       received;

      load_case("gps", c);
      if (c == null) return;

      // registers, with bits beyond each width
      for (int pass = 0; pass < 3; pass++) begin
        for (int r = 0; r < 4; r++) begin
          set_reg(r, pass == 0 ? 32'hFFFF_FFFF : $urandom);
          get_reg(r, value);
        end
      end
      get_status(status);
      for (int r = 0; r < 4; r++) set_reg(r, reg_reset[r]);

      // payload words that look like headers are data
      set_reg(REG_EXCLUSION, header(OP_STATUS, 0));
      get_reg(REG_EXCLUSION, value);
      set_reg(REG_EXCLUSION, 32'h2);

      // BAD_ARGUMENT on register addresses
      for (int address = 4; address < 16; address++) begin
        words = '{header(OP_GET_REG, 1), 32'(address)};
        command_error(words, ERR_BAD_ARGUMENT, "GET_REG of a missing register");
      end
      words = '{header(OP_GET_REG, 1), 32'h0000_0011};
      command_error(words, ERR_BAD_ARGUMENT, "GET_REG with address bits 31:4 set");
      words = '{header(OP_SET_REG, 2), 32'h0000_0104, 32'h5};
      command_error(words, ERR_BAD_ARGUMENT, "SET_REG with address bits 31:4 set");
      words = '{header(OP_SET_REG, 2), 32'h0000_0009, 32'h5};
      command_error(words, ERR_BAD_ARGUMENT, "SET_REG of a missing register");
      words = '{header(OP_SET_REG, 2), 32'h8000_0001, 32'h7};
      command_error(words, ERR_BAD_ARGUMENT, "SET_REG with address bit 31 set");
      get_reg(REG_EXCLUSION, value);

      // BAD_MARKER, also with header-like payload words
      words = '{32'h5A01_0000};
      command_error(words, ERR_BAD_MARKER, "bad marker alone");
      words = '{32'h0000_0000, header(OP_STATUS, 0), header(OP_BIST, 0), header(OP_STATUS, 0)};
      command_error(words, ERR_BAD_MARKER, "bad marker with headers as payload");
      words = '{32'hA4_02_0002, 32'h1, 32'h1};
      command_error(words, ERR_BAD_MARKER, "marker 0xA4");
      words = '{32'h25_01_0005};
      command_error(words, ERR_BAD_MARKER, "bad marker and bad length");
      get_reg(REG_CAPTURE_CTRL, value);

      // BAD_OPCODE
      words = '{header(8'h7F, 0)};
      command_error(words, ERR_BAD_OPCODE, "opcode 0x7F");
      words = '{header(8'h04, 2), header(OP_STATUS, 0), header(OP_STATUS, 0)};
      command_error(words, ERR_BAD_OPCODE, "opcode 0x04 with payload");
      words = '{header(8'h81, 0)};
      command_error(words, ERR_BAD_OPCODE, "response opcode as a command");
      words = '{header(8'h12, 1), 32'h0};
      command_error(words, ERR_BAD_OPCODE, "opcode 0x12");

      // BAD_LENGTH: the field, and tlast before or after it
      words = '{header(8'h05, 3), 32'h0};
      command_error(words, ERR_BAD_LENGTH, "unknown opcode with tlast early");
      words = '{header(OP_STATUS, 1), 32'h0};
      command_error(words, ERR_BAD_LENGTH, "STATUS with length 1");
      words = '{header(OP_SET_REG, 2), 32'h1};
      command_error(words, ERR_BAD_LENGTH, "SET_REG cut short");
      words = '{header(OP_SET_REG, 2), 32'h1, 32'h3FF, header(OP_STATUS, 0)};
      command_error(words, ERR_BAD_LENGTH, "SET_REG too long");
      get_reg(REG_EXCLUSION, value);
      words = '{header(OP_SET_REG, 3), 32'h1, 32'h3FF, 32'h0};
      command_error(words, ERR_BAD_LENGTH, "SET_REG with length 3");
      words = '{header(OP_GET_REG, 1), 32'h1};
      command_error(words, ERR_BAD_LENGTH, "GET_REG with tlast on the header", 0);
      words = '{header(OP_BIST, 0), header(OP_BIST, 0)};
      command_error(words, ERR_BAD_LENGTH, "BIST too long");
      words = '{header(OP_SEARCH, 3), 32'h0, 32'h0};
      command_error(words, ERR_BAD_LENGTH, "SEARCH cut short");
      words = '{header(OP_READ_GRID, 2), 32'h0, 32'h0};
      command_error(words, ERR_BAD_LENGTH, "READ_GRID with length 2");
      get_status(status);
      if (status != null && status_bit(status, 6, 16) !== 32'h0) fail("a BIST run ended after a malformed BIST packet");

      // NO_TABLE before any load, and ahead of BAD_ARGUMENT; with the writer
      // off and no capture, BUSY would come first
      set_reg(REG_CAPTURE_CTRL, 32'h1);
      search_command(c, 0, 1, 1, words);
      command_error(words, ERR_NO_TABLE, "SEARCH with no tables");
      words = '{header(OP_SEARCH, 3), 32'h0, 32'h0, 32'h0};
      command_error(words, ERR_NO_TABLE, "SEARCH with no tables and NB 0");
      words = '{header(OP_MONITOR, 1), 32'h1};
      command_error(words, ERR_NO_TABLE, "MONITOR with no twiddle table");

      // table validity
      load_table(OP_LOAD_TWIDDLE, c.twiddle);
      check_tables(1'b1, 1'b0, "after the twiddle load");
      search_command(c, 0, 1, 1, words);
      command_error(words, ERR_NO_TABLE, "SEARCH with no code spectrum");

      words = '{header(OP_LOAD_TWIDDLE, TWIDDLE_WORDS - 1)};
      for (int i = 0; i < TWIDDLE_WORDS - 1; i++) words.push_back(header(OP_STATUS, 0));
      command_error(words, ERR_BAD_LENGTH, "LOAD_TWIDDLE with length 255");
      check_tables(1'b1, 1'b0, "after a load refused at its header");

      words = '{header(OP_LOAD_TWIDDLE, TWIDDLE_WORDS)};
      for (int i = 0; i < 100; i++) words.push_back(c.twiddle[i]);
      command_error(words, ERR_BAD_LENGTH, "LOAD_TWIDDLE cut short");
      check_tables(1'b0, 1'b0, "after a twiddle load cut short");
      load_table(OP_LOAD_TWIDDLE, c.twiddle);

      words = '{header(OP_LOAD_CODE, CODE_WORDS)};
      for (int i = 0; i < CODE_WORDS + 3; i++) words.push_back(c.code[i % CODE_WORDS]);
      command_error(words, ERR_BAD_LENGTH, "LOAD_CODE too long");
      check_tables(1'b1, 1'b0, "after a code load too long");
      load_table(OP_LOAD_CODE, c.code);
      check_tables(1'b1, 1'b1, "after both loads");

      words = '{header(OP_LOAD_CODE, CODE_WORDS)};
      for (int i = 0; i < CODE_WORDS; i++) words.push_back(c.code[i]);
      command_error(words, ERR_BAD_LENGTH, "LOAD_CODE with tlast on the last but one word", CODE_WORDS - 1);
      check_tables(1'b1, 1'b0, "after a code load with tlast early");
      load_table(OP_LOAD_CODE, c.code);

      // BAD_ARGUMENT with valid tables
      words = '{header(OP_SEARCH, 3), 32'h0, 32'h0, 32'h0000_0100};
      command_error(words, ERR_BAD_ARGUMENT, "SEARCH with NB 0");
      words = '{header(OP_SEARCH, 3), 32'h0, 32'h0, 32'h0000_0001};
      command_error(words, ERR_BAD_ARGUMENT, "SEARCH with NK 0");
      words = '{header(OP_SEARCH, 3), 32'h0, 32'h0, 32'h0000_0501};
      command_error(words, ERR_BAD_ARGUMENT, "SEARCH with NK 5");
      words = '{header(OP_SEARCH, 3), 32'h0, 32'h0, 32'h0000_0901};
      command_error(words, ERR_BAD_ARGUMENT, "SEARCH with bit 11 set");
      words = '{header(OP_SEARCH, 3), 32'h0, 32'h0, 32'h8000_0101};
      command_error(words, ERR_BAD_ARGUMENT, "SEARCH with bit 31 set");
      words = '{header(OP_MONITOR, 1), 32'h0};
      command_error(words, ERR_BAD_ARGUMENT, "MONITOR with NK 0");
      words = '{header(OP_MONITOR, 1), 32'h5};
      command_error(words, ERR_BAD_ARGUMENT, "MONITOR with NK 5");
      words = '{header(OP_MONITOR, 1), 32'h9};
      command_error(words, ERR_BAD_ARGUMENT, "MONITOR with bit 3 set");
      words = '{header(OP_READ_GRID, 1), 32'h0000_0800};
      command_error(words, ERR_BAD_ARGUMENT, "READ_GRID with bit 11 set");

      // BUSY: no capture and the writer off
      set_reg(REG_CAPTURE_CTRL, 32'h0);
      search_command(c, 0, 1, 1, words);
      command_error(words, ERR_BUSY, "SEARCH with no capture and CAPTURE_CTRL 0");
      words = '{header(OP_MONITOR, 1), 32'h1};
      command_error(words, ERR_BUSY, "MONITOR with no capture and CAPTURE_CTRL 0");

      // a search waiting for its capture is a search in progress
      set_reg(REG_CAPTURE_CTRL, 32'h1);
      search_command(c, 0, 1, 1, words);
      send_packet(words, -1, 1'b0);
      wait_cycles(20);
      check_activity(ACT_SEARCH, "while a search waits for its capture");
      words = '{header(OP_SET_REG, 2), 32'h1, 32'h9};
      command_error(words, ERR_BUSY, "SET_REG during a search");
      words = '{header(OP_SET_REG, 1), 32'h1};
      command_error(words, ERR_BAD_LENGTH, "short SET_REG during a search");
      words = '{header(OP_SEARCH, 3), 32'h0, 32'h0, 32'h0};
      command_error(words, ERR_BUSY, "SEARCH with NB 0 during a search");
      words = '{header(OP_MONITOR, 1), 32'h1};
      command_error(words, ERR_BUSY, "MONITOR during a search");
      words = '{header(OP_READ_GRID, 1), 32'h0};
      command_error(words, ERR_BUSY, "READ_GRID during a search");
      words = '{header(OP_BIST, 0)};
      command_error(words, ERR_BUSY, "BIST during a search");
      words = '{header(OP_LOAD_TWIDDLE, TWIDDLE_WORDS)};
      for (int i = 0; i < TWIDDLE_WORDS; i++) words.push_back(32'h0);
      command_error(words, ERR_BUSY, "LOAD_TWIDDLE during a search");
      get_reg(REG_EXCLUSION, value);
      check_tables(1'b1, 1'b1, "after a refused load");

      // back-pressure: a command that ends while a response waits is held,
      // and the link stops within two words of the next
      rsp_hold = 1'b1;
      words    = '{header(OP_STATUS, 0)};
      send_packet(words);
      words = '{header(OP_GET_REG, 1), 32'(REG_THRESHOLD)};
      send_packet(words);
      taken_before = cmd_taken;
      fork
        begin
          words = '{header(OP_SET_REG, 2), 32'(REG_EXCLUSION), 32'h3};
          send_packet(words);
        end
        begin
          wait_cycles(300);
          if (cmd_taken - taken_before > 2) begin
            fail($sformatf("%0d words taken while two command responses waited", cmd_taken - taken_before));
          end
          rsp_hold = 1'b0;
        end
      join
      expect_response(RSP_STATUS, status, "STATUS under back-pressure");
      expect_response(RSP_REG_VALUE, received, "GET_REG under back-pressure");
      if (received != null) check_word("REG_VALUE under back-pressure", received.payload(1), reg_model[REG_THRESHOLD]);
      expect_error(ERR_BUSY, header(OP_SET_REG, 2), "SET_REG under back-pressure during a search");
      get_reg(REG_EXCLUSION, value);

      // random back-pressure and gaps
      rsp_ready_percent = 40;
      cmd_gap_percent   = 30;
      for (int i = 0; i < 12; i++) begin
        case (i % 4)
          0: get_reg($urandom_range(3), value);
          1: get_status(status, 1'b0);
          2: begin
            words = '{32'h00A5_0000, 32'h1};
            command_error(words, ERR_BAD_MARKER, "bad marker under back-pressure");
          end
          default: begin
            words = '{header(OP_STATUS, 0)};
            send_packet(words);
            expect_response(RSP_STATUS, status, "STATUS under back-pressure");
          end
        endcase
      end
      rsp_ready_percent = 100;
      cmd_gap_percent   = 0;

      // the waiting search ends with a reset, without a result
      pulse_acq_reset();
      words = '{header(OP_STATUS, 0)};
      recover_after_acq_reset(words, "during a waiting search");
      check_tables(1'b0, 1'b0, "after rst_acq_n");
      get_status(status);
      if (status != null) begin
        check_word("status word 1 after reset", status.payload(1) & 32'hFF, 32'h0);
      end
      set_reg(REG_EXCLUSION, 32'h9);
      get_reg(REG_EXCLUSION, value);
      wait_cycles(2000);
      if (results.size() > 0) fail("a search abandoned by reset gave a result");
      get_status(status);
    endtask

    // ------------------------------------------------------------------------
    // Contention with a search and with BIST
    // ------------------------------------------------------------------------
    static task automatic run_contention();
      case_data    c;
      logic [31:0] words[$];
      logic [31:0] value;
      logic [31:0] start;
      longint      position;
      longint      issued;
      longint      sent;
      packet       status;
      packet       result;
      packet       received;

      load_case("wrap", c);
      if (c == null) return;
      configure_case(c);
      set_reg(REG_CAPTURE_CTRL, 32'h1);
      push_samples(c.samples, position);
      wait_capture_ready(position, "contention capture");
      start = segment_count[position];

      // its frequency step is 0, so two bins give the one-bin result
      repeat_command(c, 0, 2, words);
      send_packet(words, -1, 1'b0);
      issued = cmd_last_cycle;

      // STATUS mid-search is answered at once
      words = '{header(OP_STATUS, 0)};
      send_packet(words);
      sent = cmd_last_cycle;
      expect_response(RSP_STATUS, status, "STATUS during a search");
      if (status != null) begin
        if (status.first_cycle - sent > ANSWER_CYCLES) begin
          fail($sformatf("STATUS during a search took %0d cycles", status.first_cycle - sent));
        end
        check_word("activity during a search", 32'(activity(status)), ACT_SEARCH);
        if (capture_state(status, 0) != CAP_BUSY && capture_state(status, 1) != CAP_BUSY) begin
          fail($sformatf("no capture BUSY during the search (status word 1 0x%08h)", status.payload(1)));
        end
      end

      // refused commands, with back-pressure
      rsp_ready_percent = 60;
      words = '{header(OP_LOAD_TWIDDLE, TWIDDLE_WORDS)};
      for (int i = 0; i < TWIDDLE_WORDS; i++) words.push_back(32'h7FFF_7FFF);
      command_error(words, ERR_BUSY, "LOAD_TWIDDLE during a search");
      words = '{header(OP_LOAD_CODE, CODE_WORDS)};
      for (int i = 0; i < CODE_WORDS; i++) words.push_back(32'(i));
      command_error(words, ERR_BUSY, "LOAD_CODE during a search");
      words = '{header(OP_STATUS, 0)};
      send_packet(words);
      sent = cmd_last_cycle;
      expect_response(RSP_STATUS, status, "STATUS after a refused load");
      if (status != null && status.first_cycle - sent > ANSWER_CYCLES) begin
        fail("STATUS after a refused load was not answered at once");
      end
      words = '{header(OP_BIST, 0)};
      command_error(words, ERR_BUSY, "BIST during a search");
      words = '{header(OP_SET_REG, 2), 32'(REG_EXCLUSION), 32'h7};
      command_error(words, ERR_BUSY, "SET_REG during a search");
      get_reg(REG_EXCLUSION, value);
      words = '{header(OP_READ_GRID, 1), 32'h0};
      command_error(words, ERR_BUSY, "READ_GRID during a search");
      case_command(c, words);
      command_error(words, ERR_BUSY, "SEARCH during a search");
      words = '{header(OP_MONITOR, 1), 32'h1};
      command_error(words, ERR_BUSY, "MONITOR during a search");
      check_tables(1'b1, 1'b1, "after loads refused during a search");

      // bist_start outside test mode is ignored
      bist_start_next = 1'b1;
      wait_cycles(8);
      bist_start_next = 1'b0;
      check_activity(ACT_SEARCH, "after bist_start outside test mode");
      rsp_ready_percent = 100;

      // the search result is unchanged
      take_result(result, "search under contention", run_timeout(2));
      check_search_result(c, result, start, result == null ? 0 : result.cycle - issued, "search under contention");
      check_grid(c, "search under contention");

      // BIST, with a table load right behind it
      words = '{header(OP_BIST, 0)};
      send_packet(words, -1, 1'b0);
      issued = cmd_last_cycle;
      words = '{header(OP_LOAD_TWIDDLE, TWIDDLE_WORDS)};
      for (int i = 0; i < TWIDDLE_WORDS; i++) words.push_back(c.twiddle[i]);
      command_error(words, ERR_BUSY, "LOAD_TWIDDLE right after BIST");
      words = '{header(OP_STATUS, 0)};
      send_packet(words);
      sent = cmd_last_cycle;
      expect_response(RSP_STATUS, status, "STATUS during BIST");
      if (status != null) begin
        check_word("activity during BIST", 32'(activity(status)), ACT_BIST);
        if (status.first_cycle - sent > ANSWER_CYCLES) fail("STATUS during BIST was not answered at once");
      end
      search_command(c, 0, 1, 1, words);
      command_error(words, ERR_BUSY, "SEARCH during BIST");
      words = '{header(OP_SET_REG, 2), 32'(REG_THRESHOLD), 32'h10};
      command_error(words, ERR_BUSY, "SET_REG during BIST");
      words = '{header(OP_BIST, 0)};
      command_error(words, ERR_BUSY, "BIST during BIST");
      take_result(result, "BIST", BIST_CYCLES_MAX + 2000);
      if (result != null) begin
        check_word("BIST_RESULT", result.payload(0), 32'h0);
        if (result.cycle - issued > BIST_CYCLES_MAX) fail($sformatf("BIST took %0d cycles", result.cycle - issued));
      end
      if (bist_done !== 1'b1 || bist_fail !== 1'b0) fail("bist_done or bist_fail wrong after a BIST command");

      // BIST leaves the tables invalid
      get_status(status);
      if (status != null) begin
        check_word("status word 1 after BIST", status.payload(1) & 32'h0F, 32'h0);
        check_word("status word 6 after BIST", status.payload(6), 32'h0001_0000);
      end
      search_command(c, 0, 1, 1, words);
      command_error(words, ERR_NO_TABLE, "SEARCH after BIST");
      words = '{header(OP_MONITOR, 1), 32'h1};
      command_error(words, ERR_NO_TABLE, "MONITOR after BIST");
      load_table(OP_LOAD_TWIDDLE, c.twiddle);
      search_command(c, 0, 1, 1, words);
      command_error(words, ERR_NO_TABLE, "SEARCH after BIST with only the twiddles loaded");
      load_table(OP_LOAD_CODE, c.code);
      check_tables(1'b1, 1'b1, "after reloads");
    endtask

    // ------------------------------------------------------------------------
    // Memory BIST by packet and by pin
    // ------------------------------------------------------------------------
    static task automatic run_bist();
      case_data    c;
      logic [31:0] words[$];
      logic [31:0] dropped;
      longint      position;
      longint      issued;
      longint      taken_before;
      longint      taken_low;
      longint      taken_after;
      longint      waited;
      int          falls;
      int          rises;
      packet       status;
      packet       result;

      load_case("zero", c);
      if (c == null) return;
      configure_case(c);
      set_reg(REG_CAPTURE_CTRL, 32'h1);
      fe_random_fill = 1'b1;
      wait_cycles(capture_cycles() + 200);
      get_status(status, 1'b0);
      if (status != null && !has_ready_capture(status)) fail("no capture READY after a capture time of samples");
      dropped = status == null ? 32'h0 : status.payload(3);

      // by packet, while a capture fills; bist_done is low from reset
      taken_before = fe_taken;
      rises        = bist_done_rises;
      words        = '{header(OP_BIST, 0)};
      send_packet(words, -1, 1'b0);
      issued    = cmd_last_cycle;
      taken_low = fe_taken;
      take_result(result, "BIST", BIST_CYCLES_MAX + 2000);
      taken_after = fe_taken;
      if (result != null) begin
        check_word("BIST_RESULT", result.payload(0), 32'h0);
        if (result.cycle - issued > BIST_CYCLES_MAX) fail($sformatf("BIST took %0d cycles", result.cycle - issued));
      end
      if (bist_done !== 1'b1 || bist_fail !== 1'b0) fail("bist_done or bist_fail wrong after BIST");
      if (bist_done_rises != rises + 1) fail("bist_done did not rise once at the end of BIST");
      fe_random_fill = 1'b0;
      drain_samples();
      get_status(status);
      if (status != null) begin
        longint delta;

        check_word("status word 1 after BIST", status.payload(1) & 32'h0F, 32'h0);
        if (has_ready_capture(status)) fail("a capture is still READY after BIST");
        check_word("status word 6 after BIST", status.payload(6), 32'h0001_0000);
        delta = longint'(status.payload(3) - dropped);
        if (delta < taken_after - taken_low - 16 || delta > taken_after - taken_before + 16) begin
          fail($sformatf("%0d samples dropped during BIST, %0d to %0d arrived", delta,
                         taken_after - taken_low, taken_after - taken_before));
        end
      end

      // the writer starts again, and the old capture is gone
      configure_case(c);
      set_reg(REG_CAPTURE_CTRL, 32'h0);
      set_reg(REG_CAPTURE_CTRL, 32'h1);
      push_samples(c.samples, position);
      case_command(c, words);
      send_packet(words, -1, 1'b0);
      issued = cmd_last_cycle;
      take_result(result, "search after BIST", capture_cycles() + run_timeout(c.run_bins()));
      check_search_result(c, result, segment_count[position], result == null ? 0 : result.cycle - issued,
                          "search after BIST");

      // bist_start outside test mode is ignored
      falls      = bist_done_falls;
      bist_start_next = 1'b1;
      wait_cycles(20);
      bist_start_next = 1'b0;
      wait_cycles(20);
      if (bist_done_falls != falls) fail("bist_start started BIST outside test mode");
      check_activity(ACT_IDLE, "after bist_start outside test mode");

      // by pin in test mode, the other inputs quiet
      wait_cycles(10);
      test_mode_next = 1'b1;
      wait_cycles(10);
      falls      = bist_done_falls;
      bist_start_next = 1'b1;
      issued     = acq_cycle;
      waited     = 0;
      while (bist_done_falls == falls && waited < 100) begin
        @(posedge clk_acq);
        waited++;
      end
      if (bist_done_falls == falls) fail("bist_done did not fall after bist_start");
      while (bist_done !== 1'b1 && waited < BIST_CYCLES_MAX + 2000) begin
        @(posedge clk_acq);
        waited++;
      end
      if (bist_done !== 1'b1) fail("bist_done did not rise after bist_start");
      if (acq_cycle - issued > BIST_CYCLES_MAX) fail($sformatf("BIST by pin took %0d cycles", acq_cycle - issued));
      if (bist_fail !== 1'b0) fail("bist_fail set by a fault-free BIST run");
      wait_cycles(10);
      bist_start_next = 1'b0;
      wait_cycles(10);
      test_mode_next = 1'b0;
      wait_cycles(10);

      // whether a pin-started run also sends BIST_RESULT is not specified
      if (results.size() > 0) begin
        result = results.pop_front();
        if (result.opcode() != RSP_BIST) fail($sformatf("result 0x%02h after a pin-started BIST", result.opcode()));
        else check_word("BIST_RESULT of a pin-started run", result.payload(0), 32'h0);
        note("a pin-started BIST run sent BIST_RESULT");
      end
      get_status(status);
      if (status != null) begin
        check_word("status word 6 after a pin-started BIST", status.payload(6), 32'h0001_0000);
        check_word("activity after a pin-started BIST", 32'(activity(status)), ACT_IDLE);
      end

      // a bist_start already high at the release of rst_acq_n is no edge
      test_mode_next = 1'b1;
      wait_cycles(10);
      bist_start_next = 1'b1;
      wait_cycles(10);
      pulse_acq_reset();
      wait_cycles(20);
      test_mode_next = 1'b0;
      words = '{header(OP_STATUS, 0)};
      recover_after_acq_reset(words, "with bist_start high");
      check_activity(ACT_IDLE, "after a release with bist_start high");
      bist_start_next = 1'b0;
      wait_cycles(10);
      check_activity(ACT_IDLE, "after bist_start fell");
      if (bist_done !== 1'b0) fail("bist_done rose with no BIST run since reset");
    endtask

    // ------------------------------------------------------------------------
    // Memory BIST with a stuck read data bit in each macro in turn
    // ------------------------------------------------------------------------
    // One BIST run, by packet or by pin, checks the fail map in BIST_RESULT
    // (when sent) and in status word 6, and bist_done and bist_fail.
    static task automatic check_bist_run(input bit by_pin, input logic [15:0] expected, input string what);
      logic [31:0] words[$];
      logic [31:0] result_map;
      logic [31:0] status_map;
      longint      issued;
      longint      waited;
      int          falls;
      int          rises;
      bit          was_done;
      bit          done_ok;
      bit          fail_ok;
      bit          result_seen;
      packet       result;
      packet       status;

      result_map  = 32'hxxxx_xxxx;
      status_map  = 32'hxxxx_xxxx;
      result_seen = 1'b0;
      was_done    = bist_done === 1'b1;
      rises       = bist_done_rises;
      falls       = bist_done_falls;
      if (by_pin) begin
        test_mode_next = 1'b1;
        wait_cycles(10);
        bist_start_next = 1'b1;
        issued          = acq_cycle;
        waited          = 0;
        while (bist_done_falls == falls && waited < 100) begin
          @(posedge clk_acq);
          waited++;
        end
        while (bist_done !== 1'b1 && waited < BIST_CYCLES_MAX + 2000) begin
          @(posedge clk_acq);
          waited++;
        end
        if (acq_cycle - issued > BIST_CYCLES_MAX) fail($sformatf("%s took %0d cycles", what, acq_cycle - issued));
        wait_cycles(2);
        done_ok = bist_done === 1'b1 && bist_done_falls == falls + int'(was_done) && bist_done_rises == rises + 1;
        fail_ok = bist_fail === (expected != 16'h0);
        wait_cycles(8);
        bist_start_next = 1'b0;
        wait_cycles(10);
        test_mode_next = 1'b0;
        wait_cycles(10);

        // whether a pin-started run also sends BIST_RESULT is not specified
        if (results.size() > 0) begin
          result = results.pop_front();
          result_seen = 1'b1;
          result_map  = result.payload(0);
          if (result.opcode() != RSP_BIST) fail($sformatf("%s: result 0x%02h", what, result.opcode()));
        end
      end else begin
        words = '{header(OP_BIST, 0)};
        send_packet(words, -1, 1'b0);
        issued = cmd_last_cycle;
        take_result(result, what, BIST_CYCLES_MAX + 2000);
        if (result != null) begin
          result_seen = 1'b1;
          result_map  = result.payload(0);
          if (result.opcode() != RSP_BIST) fail($sformatf("%s: result 0x%02h", what, result.opcode()));
          if (result.cycle - issued > BIST_CYCLES_MAX) fail($sformatf("%s took %0d cycles", what, result.cycle - issued));
        end
        done_ok = bist_done === 1'b1 && bist_done_falls == falls + int'(was_done) && bist_done_rises == rises + 1;
        fail_ok = bist_fail === (expected != 16'h0);
      end

      get_status(status);
      if (status != null) begin
        status_map = status.payload(6);
        check_word({what, ", activity"}, 32'(activity(status)), ACT_IDLE);
      end

      if (!done_ok) fail($sformatf("%s: bist_done %b after %0d falls and %0d rises", what, bist_done,
                                   bist_done_falls - falls, bist_done_rises - rises));
      if (!fail_ok) fail($sformatf("%s: bist_fail %b, expected %b", what, bist_fail, expected != 16'h0));
      if (!by_pin && !result_seen) fail({what, ": no BIST_RESULT"});
      if (result_seen && result_map !== {16'h0, expected}) begin
        fail($sformatf("%s: fail map 0x%08h in BIST_RESULT, expected 0x%04h", what, result_map, expected));
      end
      if (status_map !== {15'h0, 1'b1, expected}) begin
        fail($sformatf("%s: status word 6 0x%08h, expected 0x%04h with the run flag", what, status_map, expected));
      end
      note($sformatf("%s: fail map 0x%04h, bist_done %b, bist_fail %b", what, status_map[15:0], bist_done, bist_fail));
    endtask

    // Each macro in turn gets one stuck bit, of a seeded position, polarity
    // and port, and BIST must name that macro alone. The start alternates
    // between the command and the pin. +fault_offset=N expects the map bit N
    // places along instead, which must fail every faulty run.
    static task automatic run_macro_faults();
      string names [MACROS];
      string start;
      string fault;
      int    offset;
      int    width;
      bit    by_pin;

      names = '{"CAP0", "CAP1", "CAP2", "CAP3", "FFT0", "FFT1", "FFT2", "FFT3",
                "TW0", "TW1", "CS0", "CS1", "GRID0", "GRID1", "GRID2", "GRID3"};
      for (int m = 0; m < MACROS; m++) begin
        if (stuck_sites[m] != 1) fail($sformatf("macro %s has %0d stuck-bit sites, expected 1", names[m], stuck_sites[m]));
      end
      if (stuck_strays != 0) fail($sformatf("%0d stuck-bit sites match no macro", stuck_strays));
      if (errors > 0) return;

      offset = 0;
      if ($value$plusargs("fault_offset=%d", offset)) note($sformatf("fail map expected %0d macros along", offset));

      stuck_macro = -1;
      -> stuck_update;
      check_bist_run(1'b0, 16'h0, "BIST by packet without a fault");

      for (int m = 0; m < MACROS; m++) begin
        width       = (names[m].substr(0, 1) == "CS") ? 64 : 32;
        stuck_macro = m;
        stuck_bit   = $urandom_range(width - 1);
        stuck_value = 1'($urandom_range(1));
        stuck_port  = (names[m].substr(0, 2) == "FFT" || names[m].substr(0, 1) == "GR") ? $urandom_range(1) : 0;
        by_pin      = 1'((m + seed) % 2);
        start       = by_pin ? "pin" : "packet";
        fault       = $sformatf("%s bit %0d of port %0s stuck at %0d", names[m], stuck_bit, stuck_port ? "B" : "A",
                                stuck_value);
        -> stuck_update;
        check_bist_run(by_pin, 16'h1 << ((m + offset) % MACROS), {"BIST by ", start, ", ", fault});
        stuck_macro = -1;
        -> stuck_update;
      end

      check_bist_run(1'b1, 16'h0, "BIST by pin without a fault");
    endtask

    // ------------------------------------------------------------------------
    // Capture overrun
    // ------------------------------------------------------------------------
    static task automatic run_overrun();
      case_data    first;
      case_data    second;
      logic [3:0]  noise[];
      logic [31:0] words[$];
      logic [31:0] dropped_before;
      logic [31:0] start;
      longint      position_noise;
      longint      position_first;
      longint      position_second;
      longint      issued;
      int          extra;
      int          long_bins;
      packet       status;
      packet       result;

      load_case("wrap", first);
      load_case("twiddle", second);
      if (first == null || second == null) return;
      configure_case(first);
      get_status(status);
      dropped_before = status == null ? 32'h0 : status.payload(3);

      // a newer capture replaces a READY one
      noise = new[CAPTURE_SAMPLES];
      foreach (noise[i]) noise[i] = 4'($urandom);
      set_reg(REG_CAPTURE_CTRL, 32'h1);
      push_samples(noise, position_noise);
      wait_capture_ready(position_noise, "noise capture");
      push_samples(first.samples, position_first);
      wait_capture_ready(position_first, "first capture");
      get_status(status);
      if (status != null && (capture_state(status, 0) == CAP_READY) == (capture_state(status, 1) == CAP_READY)) begin
        fail($sformatf("not exactly one READY capture after two (status word 1 0x%08h)", status.payload(1)));
      end

      // a long search of it while the second fills and more arrive
      long_bins = 6;
      repeat_command(first, 0, long_bins, words);
      send_packet(words, -1, 1'b0);
      issued = cmd_last_cycle;
      push_samples(second.samples, position_second);
      extra = 200 + $urandom_range(300);
      push_random_samples(extra);
      drain_samples();
      get_status(status);
      if (status != null) begin
        check_word("activity during the overrun", 32'(activity(status)), ACT_SEARCH);
        check_word("samples dropped in the overrun", status.payload(3) - dropped_before, 32'(extra));
      end

      take_result(result, "long search", run_timeout(long_bins));
      check_search_result(first, result, segment_count[position_first], result == null ? 0 : result.cycle - issued,
                          "long search");

      // the second capture, searched after the overrun
      configure_case(second);
      case_command(second, words);
      send_packet(words, -1, 1'b0);
      issued = cmd_last_cycle;
      take_result(result, "search after the overrun", run_timeout(second.run_bins()));
      check_search_result(second, result, segment_count[position_second], result == null ? 0 : result.cycle - issued,
                          "search after the overrun");
      check_word("start of the capture after the overrun", segment_count[position_second], 32'(2 * CAPTURE_SAMPLES));

      // the next capture starts at its true sample number
      push_samples(first.samples, position_first);
      configure_case(first);
      case_command(first, words);
      send_packet(words, -1, 1'b0);
      issued = cmd_last_cycle;
      take_result(result, "search of the capture after the drops", capture_cycles() + run_timeout(first.run_bins()));
      start = segment_count[position_first];
      check_word("start of the capture after the drops", start, 32'(3 * CAPTURE_SAMPLES + extra));
      check_search_result(first, result, start, result == null ? 0 : result.cycle - issued, "capture after the drops");
      check_grid(first, "capture after the drops");
    endtask

    // ------------------------------------------------------------------------
    // Random traffic ahead of a reset under test
    // ------------------------------------------------------------------------
    static task automatic random_history(input case_data c, input int commands);
      logic [31:0] words[$];
      logic [31:0] value;
      packet       status;

      fe_random_fill = 1'b1;
      for (int i = 0; i < commands; i++) begin
        case ($urandom_range(6))
          0: set_reg($urandom_range(1, 3), $urandom);
          1: get_reg($urandom_range(3), value);
          2: get_status(status, 1'b0);
          3: begin
            words = '{32'(($urandom & 32'h00FF_FFFF) | 32'h3C00_0000), $urandom, $urandom};
            command_error(words, ERR_BAD_MARKER, "random bad marker");
          end
          4: set_reg(REG_CAPTURE_CTRL, 32'($urandom_range(1)));
          5: begin
            words = '{header(OP_LOAD_TWIDDLE, TWIDDLE_WORDS)};
            for (int k = 0; k < 40; k++) words.push_back($urandom);
            command_error(words, ERR_BAD_LENGTH, "random short load");
          end
          default: wait_cycles($urandom_range(200));
        endcase
      end
      set_reg(REG_EXCLUSION, c.command[0]);
      set_reg(REG_IFFT_SCALE, c.command[1]);
      set_reg(REG_THRESHOLD, c.command[2]);
    endtask

    // reset statuses and RESYNC after rst_acq_n, then the sample count
    static task automatic check_after_acq_reset(input string what);
      logic [31:0] words[$];
      packet       status;

      words = '{header(OP_STATUS, 0)};
      recover_after_acq_reset(words, what);
      check_tables(1'b0, 1'b0, {"after reset ", what});
      set_reg(REG_CAPTURE_CTRL, 32'h1);
      fe_random_fill = 1'b0;
      push_random_samples(24);
      drain_samples();
      get_status(status);
      if (status != null) check_word({"last sample count after ", what}, status.payload(2), fe_last_count);
    endtask

    // a case streamed after a pause, checked sample for sample
    static task automatic check_next_capture(input case_data c, input string what);
      logic [31:0] words[$];
      longint      position;
      longint      issued;
      packet       result;

      fe_random_fill = 1'b0;
      drain_samples();
      configure_case(c);
      set_reg(REG_CAPTURE_CTRL, 32'h0);
      set_reg(REG_CAPTURE_CTRL, 32'h1);
      push_samples(c.samples, position);
      wait_capture_ready(position, what);
      case_command(c, words);
      send_packet(words, -1, 1'b0);
      issued = cmd_last_cycle;
      take_result(result, what, run_timeout(c.run_bins()));
      check_search_result(c, result, segment_count[position], result == null ? 0 : result.cycle - issued, what);
    endtask

    // ------------------------------------------------------------------------
    // rst_acq_n alone
    // ------------------------------------------------------------------------
    static task automatic run_reset_acq();
      case_data    c;
      case_data    clipping;
      logic [31:0] words[$];
      longint      position;
      int          discards;
      int          cut_at;
      packet       status;

      load_case("wrap", c);
      if (c == null) return;
      random_history(c, 12 + $urandom_range(12));

      // in a code load, the host resuming where it stopped
      load_table(OP_LOAD_TWIDDLE, c.twiddle);
      words = '{header(OP_LOAD_CODE, CODE_WORDS)};
      for (int i = 0; i < CODE_WORDS; i++) words.push_back(c.code[i]);
      cut_at = 600 + $urandom_range(200);
      fork
        send_packet(words);
        begin
          wait_cycles(cut_at);
          #(real'($urandom_range(80)) / 10.0);
          pulse_acq_reset();
        end
      join
      expect_error(ERR_RESYNC, cmd_first_after_release, "rest of a code load cut by reset");
      if (rx_expect_status > 0) fail("status packets missing after a reset in a code load");
      reset_statuses = {};
      check_tables(1'b0, 1'b0, "after a code load cut by reset");

      // in a response
      set_reg(REG_CAPTURE_CTRL, 32'h1);
      discards          = rx_discards;
      rsp_ready_percent = 50;
      words             = '{header(OP_READ_GRID, 1), 32'h0};
      send_packet(words);
      cut_at = 3 + $urandom_range(10);
      for (int waited = 0; waited < 400 && rx_words.size() < cut_at; waited++) @(posedge clk_acq);
      if (rx_words.size() < cut_at) fail("READ_GRID response never started");
      #(real'($urandom_range(80)) / 10.0);
      pulse_acq_reset();
      rsp_ready_percent = 100;
      words = '{header(OP_STATUS, 0)};
      recover_after_acq_reset(words, "in a response");
      if (rx_discards != discards + 1) fail("a response cut by reset was not discarded by length");
      get_status(status);

      // at each phase of a sample transfer, with samples in every cycle
      set_reg(REG_CAPTURE_CTRL, 32'h1);
      fe_random_fill = 1'b1;
      for (int k = 0; k < 8; k++) begin
        @(posedge clk_fe);
        #(real'(k) * fe_period_ns / 8.0 + real'($urandom_range(50)) / 10.0);
        pulse_acq_reset();
        check_after_acq_reset($sformatf("at phase %0d/8 of clk_fe", k));
        fe_random_fill = 1'b1;
        if (k % 3 == 1) fe_gap_percent = 50;
        else fe_gap_percent = 0;
      end
      fe_gap_percent = 0;

      // in a search
      load_table(OP_LOAD_TWIDDLE, c.twiddle);
      load_table(OP_LOAD_CODE, c.code);
      search_command(c, 0, 1, 1, words);
      send_packet(words, -1, 1'b0);
      wait_cycles(200 + $urandom_range(400));
      pulse_acq_reset();
      words = '{header(OP_STATUS, 0)};
      recover_after_acq_reset(words, "in a search");

      // In a transform with the clip flag set. The case clips delays 0 to 3
      // early in the magnitude phase of its third and last block, about
      // 40,180 to 40,700 cycles after the command, and the reset falls
      // inside that phase. Only the clip sites can see the clear.
      load_case("clip_start", clipping);
      if (clipping == null) return;
      if (!clips(clipping) || clipping.command[6] != 32'h301) begin
        fail("case clip_start is not a clipping search of three blocks");
      end
      fe_random_fill = 1'b0;
      drain_samples();
      configure_case(clipping);
      set_reg(REG_CAPTURE_CTRL, 32'h1);
      push_samples(clipping.samples, position);
      wait_capture_ready(position, "clip_start capture");
      case_command(clipping, words);
      send_packet(words, -1, 1'b0);
      wait_cycles(CLIP_RESET_AFTER + $urandom_range(300));
      #(real'($urandom_range(80)) / 10.0);
      pulse_acq_reset();
      words = '{header(OP_STATUS, 0)};
      recover_after_acq_reset(words, "in a transform with the clip flag set");

      // and the next capture, with the reset at a random phase in the traffic
      set_reg(REG_CAPTURE_CTRL, 32'h1);
      fe_random_fill = 1'b1;
      wait_cycles($urandom_range(3000));
      #(real'($urandom_range(600)) / 10.0);
      pulse_acq_reset();
      words = '{header(OP_GET_REG, 1), 32'h1};
      recover_after_acq_reset(words, "before the checked capture");
      check_next_capture(c, "capture after rst_acq_n");
      check_grid(c, "capture after rst_acq_n");
    endtask

    // ------------------------------------------------------------------------
    // rst_fe_n alone
    // ------------------------------------------------------------------------
    static task automatic run_reset_fe();
      case_data    c;
      logic [31:0] words[$];
      logic [31:0] start;
      longint      position;
      longint      issued;
      packet       status;
      packet       result;

      load_case("zero", c);
      if (c == null) return;
      random_history(c, 10 + $urandom_range(10));
      configure_case(c);

      // a complete capture survives rst_fe_n
      fe_random_fill = 1'b0;
      drain_samples();
      set_reg(REG_CAPTURE_CTRL, 32'h0);
      set_reg(REG_CAPTURE_CTRL, 32'h1);
      push_samples(c.samples, position);
      wait_capture_ready(position, "capture before rst_fe_n");
      start = segment_count[position];
      pulse_fe_reset();

      // the search goes on through resets at each phase of a transfer
      case_command(c, words);
      send_packet(words, -1, 1'b0);
      issued         = cmd_last_cycle;
      fe_random_fill = 1'b1;
      for (int k = 0; k < 8; k++) begin
        @(posedge clk_fe);
        #(real'(k) * fe_period_ns / 8.0 + real'($urandom_range(50)) / 10.0);
        pulse_fe_reset();
        wait_fe_cycles(20 + $urandom_range(20));
        fe_random_fill = 1'b0;
        drain_samples();
        get_status(status, 1'b0);
        if (status != null) begin
          check_word($sformatf("last sample count after rst_fe_n at phase %0d/8", k), status.payload(2), fe_last_count);
        end
        fe_gap_percent = (k % 3 == 2) ? 60 : 0;
        fe_random_fill = 1'b1;
      end
      fe_gap_percent = 0;
      take_result(result, "search through rst_fe_n", run_timeout(c.run_bins()));
      check_search_result(c, result, start, result == null ? 0 : result.cycle - issued, "search through rst_fe_n");

      // the capture restarts at the first sample after the release, numbered 0
      fe_random_fill = 1'b1;
      wait_fe_cycles($urandom_range(40));
      #(real'($urandom_range(600)) / 10.0);
      assert_fe_reset();
      fe_random_fill = 1'b0;
      push_samples(c.samples, position);
      #(fe_reset_min_ns);
      release_fe_reset();
      case_command(c, words);
      send_packet(words, -1, 1'b0);
      issued = cmd_last_cycle;
      take_result(result, "capture after rst_fe_n", capture_cycles() + run_timeout(c.run_bins()));
      check_word("start count after rst_fe_n", segment_count[position], 32'h0);
      check_search_result(c, result, 32'h0, result == null ? 0 : result.cycle - issued, "capture after rst_fe_n");
      check_grid(c, "capture after rst_fe_n");
    endtask

    // ------------------------------------------------------------------------
    // Both resets
    // ------------------------------------------------------------------------
    static task automatic run_reset_both();
      case_data    c;
      logic [31:0] words[$];
      longint      position;
      longint      marker;
      longint      issued;
      packet       status;
      packet       result;

      load_case("twiddle", c);
      if (c == null) return;
      random_history(c, 10 + $urandom_range(10));

      for (int k = 0; k < 6; k++) begin
        set_reg(REG_CAPTURE_CTRL, 32'h1);
        fe_random_fill = 1'b1;
        @(posedge clk_fe);
        #(real'(k) * fe_period_ns / 6.0 + real'($urandom_range(50)) / 10.0);
        case (k % 3)
          0: fork
            pulse_acq_reset(fe_reset_min_ns);
            pulse_fe_reset();
          join
          1: begin
            assert_acq_reset();
            #(real'($urandom_range(200)) / 10.0);
            assert_fe_reset();
            #(acq_reset_min_ns);
            release_acq_reset();
            #(fe_reset_min_ns);
            release_fe_reset();
          end
          default: begin
            assert_fe_reset();
            #(fe_reset_min_ns / 2.0);
            assert_acq_reset();
            #(fe_reset_min_ns);
            release_fe_reset();
            #(real'($urandom_range(100)) / 10.0);
            release_acq_reset();
          end
        endcase
        check_after_acq_reset($sformatf("both resets, case %0d", k));
      end

      // the first sample after both releases is numbered 0
      fe_random_fill = 1'b0;
      drain_samples();
      #(real'($urandom_range(600)) / 10.0);
      fork
        begin
          assert_acq_reset();
          #(acq_reset_min_ns);
          release_acq_reset();
        end
        begin
          assert_fe_reset();
          push_random_samples(64);
          marker = fe_pushed - 64;
          segment_count[marker] = 32'hFFFF_FFFF;
          #(fe_reset_min_ns);
          release_fe_reset();
        end
      join
      words = '{header(OP_STATUS, 0)};
      recover_after_acq_reset(words, "before the checked capture");
      drain_samples();
      check_word("count of the first sample after both resets", segment_count[marker], 32'h0);
      get_status(status);
      if (status != null) check_word("last sample count after both resets", status.payload(2), 32'd63);

      // the next capture, sample for sample
      configure_case(c);
      set_reg(REG_CAPTURE_CTRL, 32'h1);
      push_samples(c.samples, position);
      case_command(c, words);
      send_packet(words, -1, 1'b0);
      issued = cmd_last_cycle;
      take_result(result, "capture after both resets", capture_cycles() + run_timeout(c.run_bins()));
      check_word("start count after both resets", segment_count[position], 32'd64);
      check_search_result(c, result, 32'd64, result == null ? 0 : result.cycle - issued, "capture after both resets");
      check_grid(c, "capture after both resets");
    endtask

    // ------------------------------------------------------------------------
    // Sustained workload
    // ------------------------------------------------------------------------
    // The case searches two bins with NK = 1 and its grid is the last bin, so
    // a one-bin search of that bin is fully known too. Their difference at the
    // ports is the time of one bin of one block.
    static task automatic run_virus();
      case_data    c;
      case_data    last_bin;
      logic [31:0] words[$];
      logic [31:0] peak;
      logic [31:0] runner_up;
      longint      position;
      longint      positions[$];
      longint      issued;
      longint      span_one;
      longint      span_case;
      longint      bin_cycles;
      longint      overhead;
      longint      window_from;
      longint      window_cycles;
      longint      run_cycles;
      longint      waited;
      logic [31:0] dropped;
      int          case_bins;
      int          steady_bins;
      int          delay;
      int          capture;
      packet       result;
      packet       status;

      load_case("virus", c);
      if (c == null) return;
      case_bins = int'(c.command[6][7:0]);
      if (c.command[6][10:8] != 3'd1 || case_bins < 2) begin
        fail("the virus case must search two or more bins of one block");
        return;
      end

      // expected result of one search of the last bin, from its grid
      last_bin          = new();
      last_bin.name     = "virus last bin";
      last_bin.command  = c.command;
      last_bin.grid     = c.grid;
      last_bin.expected = new[18];
      find_peak(c.grid, int'(c.command[0][10:0]), delay, peak, runner_up);
      last_bin.expected[0] = 32'(delay);
      last_bin.expected[1] = 32'h0;
      last_bin.expected[2] = peak;
      last_bin.expected[3] = runner_up;
      last_bin.expected[4] = peak_ratio(peak, runner_up);
      last_bin.expected[5] = 32'h0;
      last_bin.expected[6] = c.command[4] + 32'(case_bins - 1) * c.command[5];
      if (c.expected[1] == 32'(case_bins - 1)) begin
        for (int w = 0; w < 5; w++) begin
          if (w != 1) begin
            check_word($sformatf("virus case word %0d against its grid", w), last_bin.expected[w], c.expected[w]);
          end
        end
      end

      configure_case(c);
      set_reg(REG_CAPTURE_CTRL, 32'h1);

      // Captures 0 to 3 stream back to back from the looped samples, for
      // the one-bin, case and priming searches and the first steady one.
      // Each later capture is queued as a search releases its buffer.
      fork
        begin
          while (positions.size() < VIRUS_STREAMED) begin
            if (fe_queue.size() < CAPTURE_SAMPLES) begin
              push_samples(c.samples, position);
              positions.push_back(position);
            end
            wait_fe_cycles(256);
          end
        end
      join_none

      // one bin, on a READY capture
      while (positions.size() < 1) wait_fe_cycles(64);
      wait_capture_ready(positions[0], "virus capture 0");
      repeat_command(c, case_bins - 1, 1, words);
      send_packet(words, -1, 1'b0);
      issued = cmd_last_cycle;
      take_result(result, "virus one-bin search", run_timeout(1));
      if (result == null) return;
      span_one = result.cycle - issued;
      check_search_result(last_bin, result, segment_count[positions[0]], span_one, "virus one-bin search");
      check_grid(last_bin, "virus one-bin search");

      // the case, on the next READY capture
      while (positions.size() < 2) wait_fe_cycles(64);
      wait_capture_ready(positions[1], "virus capture 1");
      case_command(c, words);
      send_packet(words, -1, 1'b0);
      issued = cmd_last_cycle;
      take_result(result, "virus case search", run_timeout(case_bins));
      if (result == null) return;
      span_case = result.cycle - issued;
      check_search_result(c, result, segment_count[positions[1]], span_case, "virus case search");

      bin_cycles = (span_case - span_one) / (case_bins - 1);
      $display("FIGURE bin_cycles %0d", bin_cycles);
      if (bin_cycles > BIN_CYCLES_MAX || bin_cycles <= 0) begin
        fail($sformatf("one Doppler bin of one block takes %0d cycles, at most %0d allowed", bin_cycles,
                       BIN_CYCLES_MAX));
        return;
      end

      // The case ran on a READY capture, so its span less word 7 is the
      // command and result overhead alone.
      overhead = span_case - longint'(result.payload(7));

      // Each steady search outlasts the fill of the next capture, whose
      // samples start as the search before releases its buffer.
      steady_bins = int'(capture_cycles() / bin_cycles) + 1;
      if (steady_bins > 255) steady_bins = 255;

      // +virus_bins=N sets a shorter load, which the wait check must fail
      if ($value$plusargs("virus_bins=%d", steady_bins)) note("virus bin count set by +virus_bins");
      note($sformatf("virus steady searches of %0d bins, %0d cycles of overhead", steady_bins, overhead));

      // priming search, which waits for capture 2 since the case was short
      while (positions.size() < VIRUS_STREAMED) wait_fe_cycles(64);
      repeat_command(c, case_bins - 1, steady_bins, words);
      send_packet(words, -1, 1'b0);
      issued = cmd_last_cycle;
      take_result(result, "virus priming search", capture_cycles() + run_timeout(steady_bins));
      if (result == null) return;
      push_samples(c.samples, position);
      positions.push_back(position);
      check_search_result(last_bin, result, segment_count[positions[2]], result.cycle - issued,
                          "virus priming search");
      get_status(status);
      dropped = status == null ? 32'h0 : status.payload(3);

      // power window, from the first acceptance to the last result
      run_cycles = 0;
      for (int s = 0; s < VIRUS_STEADY; s++) begin
        capture = VIRUS_STREAMED - 1 + s;
        repeat_command(c, case_bins - 1, steady_bins, words);
        send_packet(words, -1, 1'b0);
        issued = cmd_last_cycle;
        if (s == 0) begin
          window_from = issued;
          $display("FIGURE virus_from_ns %0d", longint'($realtime));
        end
        take_result(result, "virus steady search", capture_cycles() + run_timeout(steady_bins));
        if (result == null) return;
        if (s + 1 < VIRUS_STEADY) begin
          push_samples(c.samples, position);
          positions.push_back(position);
        end
        check_search_result(last_bin, result, segment_count[positions[capture]], result.cycle - issued,
                            $sformatf("virus steady search %0d", capture));
        run_cycles += longint'(result.payload(7));
        waited = result.cycle - issued - longint'(result.payload(7)) - overhead;
        if (waited > 0) fail($sformatf("virus steady search %0d waited %0d cycles for its capture", capture, waited));
      end
      window_cycles = result.cycle - window_from;
      $display("FIGURE virus_to_ns %0d", longint'($realtime));
      $display("FIGURE virus_busy_pct %0.2f", 100.0 * real'(run_cycles) / real'(window_cycles));
      note($sformatf("virus window of %0d cycles, %0d of them in a run", window_cycles, run_cycles));

      // no sample dropped in the window
      get_status(status);
      if (status != null) check_word("samples dropped in the virus window", status.payload(3), dropped);
    endtask

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    string  text;
    string  names[$];
    real    limit_ns;
    bit     known;

    errors            = 0;
    rsp_ready_percent = 100;
    rsp_hold          = 1'b0;
    cmd_gap_percent   = 0;
    fe_gap_percent    = 0;
    fe_random_fill    = 1'b0;
    ready_check       = 1'b0;
    outstanding       = 0;
    acq_release_cycle = 0;
    grid_run          = 0;
    grid_blocks       = 0;

    rx_taken          = 0;
    rsp_stall_kinds   = 2'b00;
    rsp_stall_left    = 0;
    rsp_stall_key     = -1;
    rsp_stall_packets = '{0, 0};
    rsp_stall_before  = '{0, 0};
    rsp_stall_chosen  = '{0, 0};

    verbose   = $test$plusargs("verbose");
    test_name = "gps";
    if ($value$plusargs("test=%s", text)) test_name = text;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));

    acq_period_ns = 8.566;
    if ($value$plusargs("period_ns=%s", text)) acq_period_ns = text.atoreal();
    fe_period_ns = FE_PERIOD_NS;
    if (test_name == "reset_fe") fe_period_ns = FE_PERIOD_NS * 1.37;
    if ($value$plusargs("fe_period_ns=%s", text)) fe_period_ns = text.atoreal();
    if (fe_period_ns < FE_PERIOD_NS) fe_period_ns = FE_PERIOD_NS;
    set_clock_periods(acq_period_ns, fe_period_ns);
    fe_start_ns      = real'($urandom_range(60000)) / 1000.0;
    acq_reset_min_ns = 3.0 * acq_period_ns;
    fe_reset_min_ns  = 3.0 * fe_period_ns;

    // watchdog at about twice a run's simulated time
    case (test_name)
      "packets":      limit_ns = 0.5e6;
      "reset_acq":    limit_ns = 3.5e6;
      "reset_both":   limit_ns = 2.0e6;
      "beidou":       limit_ns = 2.5e6;
      "glonass":      limit_ns = 2.5e6;
      "contention":   limit_ns = 2.5e6;
      "gps":          limit_ns = 3.0e6;
      "bist":         limit_ns = 3.0e6;
      "macro_faults": limit_ns = 3.5e6;
      "reset_fe":     limit_ns = 5.0e6;
      "overrun":      limit_ns = 5.5e6;
      "cases":        limit_ns = 13.0e6;
      default:        limit_ns = 6.5e6;
    endcase
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        $display("%0d errors", errors);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("test %s, seed %0d, clk_acq %0.3f ns, clk_fe %0.3f ns", test_name, seed, acq_period_ns, fe_period_ns);
    if (test_name == "packets") rsp_stall_kinds = 2'b01;
    if (test_name == "cases") rsp_stall_kinds = 2'b11;
    bench_tasks::start_bench(test_name.substr(0, 4) == "reset");

    known = 1'b1;
    case (test_name)
      "gps":          bench_tasks::run_single_case("gps");
      "beidou":       bench_tasks::run_single_case("beidou");
      "glonass":      bench_tasks::run_single_case("glonass");
      "cases": begin
        names = {"monitor", "clip_start", "clip_clear", "peak_tie_1000", "twiddle", "clip_end", "peak_tie_1002",
                 "wrap", "clip_peak", "zero", "monitor_bound"};
        bench_tasks::run_case_sequence(names);
      end
      "packets":      bench_tasks::run_packets();
      "contention":   bench_tasks::run_contention();
      "bist":         bench_tasks::run_bist();
      "macro_faults": bench_tasks::run_macro_faults();
      "overrun":      bench_tasks::run_overrun();
      "reset_acq":    bench_tasks::run_reset_acq();
      "reset_fe":     bench_tasks::run_reset_fe();
      "reset_both":   bench_tasks::run_reset_both();
      "virus":        bench_tasks::run_virus();
      default:        known = 1'b0;
    endcase
    if (!known) fail($sformatf("unknown test %s", test_name));
    bench_tasks::finish_bench();
  end

endmodule
