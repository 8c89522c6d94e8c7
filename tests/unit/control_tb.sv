// ============================================================================
// control_tb.sv : command, response, capture and BIST control checks
// ============================================================================
`timescale 1ps/1ps

module control_tb;
  import acq_pkg::*;

  // --------------------------------------------------------------------------
  // Clock, reset and ports
  // --------------------------------------------------------------------------
  localparam int ACQ_PERIOD  = 8566;

  logic        clk = 1'b0;
  logic        rst_acq_n = 1'b1;
  logic        rst_n;
  logic        test_mode = 1'b0;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  logic [31:0] cmd_tdata = '0;
  logic        cmd_tvalid = 1'b0;
  logic        cmd_tlast = 1'b0;
  logic        cmd_tready;
  logic [31:0] rsp_tdata;
  logic        rsp_tvalid;
  logic        rsp_tlast;
  logic        rsp_tready = 1'b1;

  always #(ACQ_PERIOD / 2) clk = ~clk;

  reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (rst_acq_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------
  logic           command_valid;
  logic [31:0]    command_header;
  logic [31:0]    command_word0;
  logic [31:0]    command_word1;
  logic [31:0]    command_word2;
  logic [2:0]     command_error;
  logic           load_pending;
  logic           twiddle_start;
  logic           code_start;
  logic           idle;
  logic           response_busy;
  logic           slot_valid;
  response_kind_t slot_kind;
  logic [31:0]    slot_word0;
  logic [31:0]    slot_word1;
  logic           slot_done;
  logic           result_valid;
  response_kind_t result_kind;
  logic [31:0]    result_start_count;
  logic [31:0]    result_cycles;
  logic           result_done;
  logic           capture_enable;
  logic [10:0]    exclusion;
  logic [10:0]    ifft_scale;
  logic [7:0]     threshold;
  logic           twiddle_valid;
  logic           code_valid;
  logic [1:0]     activity;
  logic [31:0]    error_count;
  logic           ready_present;
  logic [1:0]     buffer0_state;
  logic [1:0]     buffer1_state;
  logic [31:0]    last_count;
  logic [31:0]    dropped_count;
  logic [31:0]    ready_start;
  logic [31:0]    busy_start;
  logic           take;
  logic           release_busy;
  logic           cap_rd_en = 1'b0;
  logic [9:0]     cap_rd_addr = '0;
  logic [31:0]    cap_rd_data;
  logic           core_start;
  logic           core_monitor;
  logic [31:0]    core_freq_first;
  logic [31:0]    core_freq_step;
  logic [7:0]     core_num_bins;
  logic [2:0]     core_num_blocks;
  logic           core_busy = 1'b0;
  logic           core_done = 1'b0;
  logic           tw_wr_en;
  logic [7:0]     tw_wr_addr;
  logic [31:0]    tw_wr_data;
  logic           cs_wr_en;
  logic [10:0]    cs_wr_addr;
  logic [31:0]    cs_wr_data;
  logic           grid_rd_en;
  logic [10:0]    grid_rd_addr;
  logic           grid_rd_valid = 1'b0;
  logic [31:0]    grid_rd_data = '0;
  logic [10:0]    res_delay = '0;
  logic [7:0]     res_bin = '0;
  logic [31:0]    res_peak = '0;
  logic [31:0]    res_runner = '0;
  logic [15:0]    res_ratio = '0;
  logic           res_zero = 1'b0;
  logic [31:0]    res_freq = '0;
  logic [31:0]    mon_mean = '0;
  logic [11:0]    mon_count = '0;
  logic [3:0]     mon_entries = '0;
  logic [87:0]    mon_bins = '0;
  logic [255:0]   mon_powers = '0;
  logic           bist_run;
  logic           bist_hold;
  logic           bist_finished;
  logic [15:0]    bist_map;
  logic           bist_ended;
  logic           bist_en;
  logic           bist_we;
  logic           bist_re;
  logic           bist_port;
  logic [8:0]     bist_addr;
  logic           bist_data;
  logic           bist_check;
  logic           bist_expect;
  logic           bist_clear;
  logic [3:0]     cap_fail;
  logic [11:0]    core_fail = '0;
  logic           sample_valid = 1'b0;
  logic [3:0]     sample = '0;
  logic [31:0]    sample_count = '0;
  logic           sample_follows = 1'b1;
  logic           sample_flush = 1'b0;

  packet_rx u_packet_rx (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_tdata      (cmd_tdata),
    .cmd_tvalid     (cmd_tvalid),
    .cmd_tlast      (cmd_tlast),
    .cmd_tready     (cmd_tready),
    .idle           (idle),
    .response_busy  (response_busy),
    .command_valid  (command_valid),
    .command_header (command_header),
    .command_word0  (command_word0),
    .command_word1  (command_word1),
    .command_word2  (command_word2),
    .command_error  (command_error),
    .load_pending   (load_pending),
    .twiddle_start  (twiddle_start),
    .code_start     (code_start),
    .tw_wr_en       (tw_wr_en),
    .tw_wr_addr     (tw_wr_addr),
    .tw_wr_data     (tw_wr_data),
    .cs_wr_en       (cs_wr_en),
    .cs_wr_addr     (cs_wr_addr),
    .cs_wr_data     (cs_wr_data)
  );

  control u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .command_valid      (command_valid),
    .command_header     (command_header),
    .command_word0      (command_word0),
    .command_word1      (command_word1),
    .command_word2      (command_word2),
    .command_error      (command_error),
    .load_pending       (load_pending),
    .twiddle_start      (twiddle_start),
    .code_start         (code_start),
    .idle               (idle),
    .response_busy      (response_busy),
    .slot_valid         (slot_valid),
    .slot_kind          (slot_kind),
    .slot_word0         (slot_word0),
    .slot_word1         (slot_word1),
    .slot_done          (slot_done),
    .result_valid       (result_valid),
    .result_kind        (result_kind),
    .result_start_count (result_start_count),
    .result_cycles      (result_cycles),
    .result_done        (result_done),
    .capture_enable     (capture_enable),
    .exclusion          (exclusion),
    .ifft_scale         (ifft_scale),
    .threshold          (threshold),
    .twiddle_valid      (twiddle_valid),
    .code_valid         (code_valid),
    .activity           (activity),
    .error_count        (error_count),
    .ready_present      (ready_present),
    .busy_start         (busy_start),
    .take               (take),
    .release_busy       (release_busy),
    .core_start         (core_start),
    .core_monitor       (core_monitor),
    .core_freq_first    (core_freq_first),
    .core_freq_step     (core_freq_step),
    .core_num_bins      (core_num_bins),
    .core_num_blocks    (core_num_blocks),
    .core_busy          (core_busy),
    .core_done          (core_done),
    .bist_run           (bist_run),
    .bist_finished      (bist_finished),
    .test_mode          (test_mode),
    .bist_start         (bist_start)
  );

  packet_tx u_packet_tx (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .rsp_tdata          (rsp_tdata),
    .rsp_tvalid         (rsp_tvalid),
    .rsp_tlast          (rsp_tlast),
    .rsp_tready         (rsp_tready),
    .slot_valid         (slot_valid),
    .slot_kind          (slot_kind),
    .slot_word0         (slot_word0),
    .slot_word1         (slot_word1),
    .slot_done          (slot_done),
    .result_valid       (result_valid),
    .result_kind        (result_kind),
    .result_done        (result_done),
    .activity           (activity),
    .twiddle_valid      (twiddle_valid),
    .code_valid         (code_valid),
    .buffer0_state      (buffer0_state),
    .buffer1_state      (buffer1_state),
    .last_count         (last_count),
    .dropped_count      (dropped_count),
    .ready_start        (ready_start),
    .error_count        (error_count),
    .bist_map           (bist_map),
    .bist_ended         (bist_ended),
    .capture_enable     (capture_enable),
    .exclusion          (exclusion),
    .ifft_scale         (ifft_scale),
    .threshold          (threshold),
    .res_delay          (res_delay),
    .res_bin            (res_bin),
    .res_peak           (res_peak),
    .res_runner         (res_runner),
    .res_ratio          (res_ratio),
    .res_zero           (res_zero),
    .res_freq           (res_freq),
    .result_start_count (result_start_count),
    .result_cycles      (result_cycles),
    .mon_mean           (mon_mean),
    .mon_count          (mon_count),
    .mon_entries        (mon_entries),
    .mon_bins           (mon_bins),
    .mon_powers         (mon_powers),
    .grid_rd_en         (grid_rd_en),
    .grid_rd_addr       (grid_rd_addr),
    .grid_rd_valid      (grid_rd_valid),
    .grid_rd_data       (grid_rd_data)
  );

  capture_buffer u_capture_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .sample_valid   (sample_valid),
    .sample         (sample),
    .sample_count   (sample_count),
    .sample_follows (sample_follows),
    .sample_flush   (sample_flush),
    .capture_enable (capture_enable),
    .bist_hold      (bist_hold),
    .take           (take),
    .release_busy   (release_busy),
    .ready_present  (ready_present),
    .buffer0_state  (buffer0_state),
    .buffer1_state  (buffer1_state),
    .last_count     (last_count),
    .dropped_count  (dropped_count),
    .ready_start    (ready_start),
    .busy_start     (busy_start),
    .cap_rd_en      (cap_rd_en),
    .cap_rd_addr    (cap_rd_addr),
    .cap_rd_data    (cap_rd_data),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_port      (bist_port),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (cap_fail)
  );

  mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (bist_run),
    .hold        (bist_hold),
    .done        (bist_finished),
    .fail_map    (bist_map),
    .run_ended   (bist_ended),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .cap_fail    (cap_fail),
    .core_fail   (core_fail)
  );

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  task automatic check(input bit condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      fail(message);
    end
  endtask

  function automatic logic [31:0] header(input logic [7:0] opcode, input int length);
    return {8'hA5, opcode, 16'(length)};
  endfunction

  // --------------------------------------------------------------------------
  // Samples and the capture reference
  // --------------------------------------------------------------------------
  logic [3:0] sample_log [longint];
  int         sample_gap = 2;
  bit         samples_on = 1'b0;
  longint     next_count = 0;
  longint     gap_count = -1;
  bit         break_next = 1'b0;

  always @(posedge clk) begin
    static int wait_cycles = 0;
    sample_valid <= 1'b0;
    if (samples_on) begin
      if (wait_cycles == 0) begin
        logic [3:0] value;
        value = 4'($urandom);
        if (break_next) begin
          gap_count  = next_count;
          break_next = 1'b0;
        end
        sample_valid   <= 1'b1;
        sample         <= value;
        sample_count   <= 32'(next_count);
        sample_follows <= (next_count != gap_count);
        sample_log[next_count] = value;
        next_count   = next_count + 1;
        wait_cycles  = sample_gap - 1;
      end else begin
        wait_cycles = wait_cycles - 1;
      end
    end
  end

  function automatic logic [31:0] capture_word(input longint first, input int w);
    logic [31:0] word;
    for (int i = 0; i < 8; i++) begin
      word[4 * i +: 4] = sample_log[first + 8 * w + i];
    end
    return word;
  endfunction

  function automatic logic [31:0] capture_checksum(input longint first);
    logic [31:0] sum;
    logic [31:0] word;
    sum = '0;
    for (int w = 0; w < 1024; w++) begin
      for (int i = 0; i < 8; i++) begin
        word[4 * i +: 4] = sample_log[first + 8 * w + i];
      end
      sum = sum + (word ^ 32'(w));
    end
    return sum;
  endfunction

  // --------------------------------------------------------------------------
  // Search core model
  // --------------------------------------------------------------------------
  logic [31:0] twiddle_copy [256];
  logic [31:0] code_copy    [2048];
  int          twiddle_writes = 0;
  int          code_writes = 0;
  logic [31:0] grid_model   [2048];
  int          core_runs = 0;
  int          core_cycles = 2000;

  always @(posedge clk) begin
    if (tw_wr_en) begin
      twiddle_copy[tw_wr_addr] = tw_wr_data;
      twiddle_writes = twiddle_writes + 1;
    end
    if (cs_wr_en) begin
      code_copy[cs_wr_addr] = cs_wr_data;
      code_writes = code_writes + 1;
    end
  end

  initial begin
    for (int d = 0; d < 2048; d++) begin
      grid_model[d] = 32'h0001_0000 * 32'(d) + 32'h55;
    end
  end

  // grid reads answered three cycles later
  logic [10:0] grid_address_pipe [3];
  logic [2:0]  grid_pipe = '0;
  always @(posedge clk) begin
    grid_pipe            <= {grid_pipe[1:0], grid_rd_en};
    grid_address_pipe[0] <= grid_rd_addr;
    grid_address_pipe[1] <= grid_address_pipe[0];
    grid_address_pipe[2] <= grid_address_pipe[1];
    grid_rd_valid        <= grid_pipe[2];
    grid_rd_data         <= grid_model[grid_address_pipe[2]];
    if (grid_rd_en && core_busy) begin
      fail("grid read during a run");
    end
  end

  // capture reads and run end, driven and sampled at the falling edge
  logic [31:0] core_sum;
  logic [31:0] core_first_word;

  initial begin
    forever begin
      @(negedge clk);
      if (core_start) begin
        logic [7:0]  bin_total;
        logic [31:0] first;
        logic [31:0] step;
        logic [2:0]  blocks;
        bit          monitor;
        bin_total = core_num_bins;
        first     = core_freq_first;
        step      = core_freq_step;
        blocks    = core_num_blocks;
        monitor   = core_monitor;
        core_busy = 1'b1;
        core_sum  = '0;
        core_runs = core_runs + 1;
        @(negedge clk);
        fork
          begin
            for (int w = 0; w < 1024; w++) begin
              cap_rd_en   = 1'b1;
              cap_rd_addr = 10'(w);
              @(negedge clk);
            end
            cap_rd_en = 1'b0;
          end
          begin
            // data in the third cycle after each enable
            repeat (3) @(negedge clk);
            for (int w = 0; w < 1024; w++) begin
              if (w == 0) begin
                core_first_word = cap_rd_data;
              end
              core_sum = core_sum + (cap_rd_data ^ 32'(w));
              @(negedge clk);
            end
          end
        join
        repeat (core_cycles) @(negedge clk);
        res_delay   = 11'd1234;
        res_bin     = bin_total - 8'd1;
        res_peak    = core_sum;
        res_runner  = core_first_word;
        res_ratio   = 16'h0321;
        res_zero    = 1'b1;
        res_freq    = first + (32'(bin_total) - 32'd1) * step;
        mon_mean    = core_sum;
        mon_count   = 12'd2047;
        mon_entries = monitor ? 4'(blocks) + 4'd1 : 4'd0;
        for (int p = 0; p < 8; p++) begin
          mon_bins[11 * p +: 11]   = 11'(100 + p);
          mon_powers[32 * p +: 32] = 32'(1000 + p);
        end
        core_busy = 1'b0;
        core_done = 1'b1;
        @(negedge clk);
        core_done = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command link driver
  // --------------------------------------------------------------------------
  int          gap_percent = 0;
  logic [31:0] no_payload [$];

  // Words are driven at the falling edge, and cmd_tready, which is
  // registered, is sampled there to know whether the next rising edge moves it.
  task automatic send_words(input logic [31:0] words[$], input bit last_on_final = 1'b1);
    bit accepted;
    @(negedge clk);
    for (int n = 0; n < words.size(); n++) begin
      while ($urandom_range(99, 0) < gap_percent) begin
        cmd_tvalid = 1'b0;
        @(negedge clk);
      end
      cmd_tvalid = 1'b1;
      cmd_tdata  = words[n];
      cmd_tlast  = last_on_final && (n == words.size() - 1);
      do begin
        accepted = cmd_tready;
        @(negedge clk);
      end while (!accepted);
    end
    cmd_tvalid = 1'b0;
    cmd_tlast  = 1'b0;
  endtask

  task automatic send_command(input logic [7:0] opcode, input logic [31:0] payload[$]);
    logic [31:0] words[$];
    words = payload;
    words.push_front(header(opcode, payload.size()));
    send_words(words);
  endtask

  // --------------------------------------------------------------------------
  // Response link monitor
  // --------------------------------------------------------------------------
  logic [31:0] received_words [$];
  int          received_lengths [$];
  int          current_length = 0;
  bit          hold_check = 1'b0;
  logic [31:0] held_data;
  logic        held_last;
  int          ready_percent = 100;

  always @(negedge clk) begin
    rsp_tready <= ($urandom_range(99, 0) < ready_percent);
  end

  // The simulator gives no falling edge to a reset that starts low, so the
  // check waits one edge for the flops to take it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n) begin
      if (reset_seen && rsp_tvalid) begin
        fail("rsp_tvalid high in reset");
      end
      if (reset_seen && cmd_tready) begin
        fail("cmd_tready high in reset");
      end
      current_length = 0;
      hold_check     = 1'b0;
    end else begin
      if (hold_check && (!rsp_tvalid || rsp_tdata !== held_data || rsp_tlast !== held_last)) begin
        fail("response word changed while it waited");
      end
      if (current_length != 0 && !rsp_tvalid) begin
        fail("rsp_tvalid fell inside a packet");
      end
      hold_check = rsp_tvalid && !rsp_tready;
      held_data  = rsp_tdata;
      held_last  = rsp_tlast;
      if (rsp_tvalid && rsp_tready) begin
        received_words.push_back(rsp_tdata);
        current_length = current_length + 1;
        if (rsp_tlast) begin
          received_lengths.push_back(current_length);
          current_length = 0;
        end
      end
    end
  end

  task automatic get_packet(output logic [31:0] words[$], input int timeout = 200000);
    int length;
    int waited;
    waited = 0;
    while (received_lengths.size() == 0) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > timeout) begin
        fail("no response");
        words = {};
        return;
      end
    end
    length = received_lengths.pop_front();
    words = {};
    for (int n = 0; n < length; n++) begin
      words.push_back(received_words.pop_front());
    end
    check(words[0][31:24] == 8'hA5, $sformatf("response marker %h", words[0]));
    check(int'(words[0][15:0]) == length - 1,
          $sformatf("response length field %0d for %0d words", words[0][15:0], length - 1));
  endtask

  task automatic expect_error(input logic [2:0] code, input logic [31:0] first, input string what);
    logic [31:0] words[$];
    get_packet(words);
    if (words.size() == 0) begin
      return;
    end
    check(words[0][23:16] == RSP_ERROR && words.size() == 3,
          $sformatf("%s: expected ERROR, got header %h", what, words[0]));
    if (words.size() == 3) begin
      check(words[1] == 32'(code), $sformatf("%s: error code %0d, expected %0d", what, words[1], code));
      check(words[2] == first, $sformatf("%s: error first word %h, expected %h", what, words[2], first));
    end
  endtask

  task automatic expect_ack(input logic [31:0] command, input string what);
    logic [31:0] words[$];
    get_packet(words);
    if (words.size() == 0) begin
      return;
    end
    check(words[0] == {8'hA5, RSP_ACK, 16'd1} && words.size() == 2 && words[1] == command,
          $sformatf("%s: expected ACK of %h, got %h %h", what, command, words[0], words.size() > 1 ? words[1] : 0));
  endtask

  task automatic get_status(output logic [31:0] words[$], input bit after_reset, input string what);
    get_packet(words);
    if (words.size() == 0) begin
      return;
    end
    check(words[0] == {8'hA5, RSP_STATUS, 16'd20} && words.size() == 21,
          $sformatf("%s: expected STATUS, got %h", what, words[0]));
    if (words.size() == 21) begin
      check(words[1] == 32'h5A01_0100, $sformatf("%s: identifier %h", what, words[1]));
      check(words[2][8] == after_reset, $sformatf("%s: reset flag %0d", what, words[2][8]));
      for (int n = 12; n < 21; n++) begin
        check(words[n] == 0, $sformatf("%s: word %0d not zero", what, n - 1));
      end
    end
  endtask

  task automatic status(output logic [31:0] words[$], input string what);
    send_command(OP_STATUS, no_payload);
    get_status(words, 1'b0, what);
  endtask

  task automatic expect_no_packet(input int cycles, input string what);
    repeat (cycles) @(posedge clk);
    check(received_lengths.size() == 0, $sformatf("%s: unexpected response", what));
  endtask

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  task automatic reset_engine(input int cycles);
    rst_acq_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(ACQ_PERIOD / 3);
    rst_acq_n = 1'b1;
    received_words   = {};
    received_lengths = {};
  endtask

  task automatic after_reset_handshake(input string what);
    logic [31:0] words[$];
    get_status(words, 1'b1, {what, " first status"});
    get_status(words, 1'b1, {what, " second status"});
    // RESYNC discards the first packet, whatever it holds
    send_words({header(OP_STATUS, 0), 32'h1234_5678, 32'h0});
    expect_error(ERR_RESYNC, header(OP_STATUS, 0), {what, " resync"});
  endtask

  // --------------------------------------------------------------------------
  // Table loads
  // --------------------------------------------------------------------------
  task automatic load_twiddle(input int words_sent, input int length_field, input logic [31:0] seed);
    logic [31:0] words[$];
    words.push_back(header(OP_LOAD_TWIDDLE, length_field));
    for (int n = 0; n < words_sent; n++) begin
      words.push_back(seed + 32'(n) * 32'h0101_0011);
    end
    send_words(words);
  endtask

  task automatic load_code(input int words_sent, input int length_field, input logic [31:0] seed);
    logic [31:0] words[$];
    words.push_back(header(OP_LOAD_CODE, length_field));
    for (int n = 0; n < words_sent; n++) begin
      words.push_back(seed ^ (32'(n) * 32'h0003_0007));
    end
    send_words(words);
  endtask

  task automatic load_both_tables(input string what);
    load_twiddle(256, 256, 32'h1000_0000);
    expect_ack(header(OP_LOAD_TWIDDLE, 256), {what, " twiddle"});
    load_code(2048, 2048, 32'h2000_0000);
    expect_ack(header(OP_LOAD_CODE, 2048), {what, " code"});
  endtask

  task automatic check_tables(input bit twiddle, input bit code, input string what);
    logic [31:0] words[$];
    status(words, what);
    if (words.size() == 21) begin
      check(words[2][2] == twiddle, $sformatf("%s: twiddle valid %0d", what, words[2][2]));
      check(words[2][3] == code, $sformatf("%s: code valid %0d", what, words[2][3]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Searches
  // --------------------------------------------------------------------------
  task automatic check_search_result(input logic [31:0] first, input logic [31:0] step,
                                     input int bin_total, input string what,
                                     input longint expected_start = -1);
    logic [31:0] words[$];
    get_packet(words, 400000);
    if (words.size() == 0) begin
      return;
    end
    check(words[0] == {8'hA5, RSP_SEARCH_RESULT, 16'd8},
          $sformatf("%s: expected SEARCH_RESULT, got %h", what, words[0]));
    if (words.size() == 9) begin
      check(words[1] == 32'd1234, $sformatf("%s: delay %0d", what, words[1]));
      check(words[2] == 32'(bin_total - 1), $sformatf("%s: bin %0d", what, words[2]));
      check(expected_start < 0 || longint'(words[6]) == expected_start,
            $sformatf("%s: capture starts at count %0d, expected %0d", what, words[6], expected_start));
      check(!(gap_count > longint'(words[6]) && gap_count < longint'(words[6]) + 8192),
            $sformatf("%s: capture from count %0d spans the break at %0d", what, words[6], gap_count));
      check(words[3] == capture_checksum(longint'(words[6])),
            $sformatf("%s: capture from count %0d does not hold the samples sent (first word %h, expected %h)",
                      what, words[6], words[4], capture_word(longint'(words[6]), 0)));
      check(words[5] == 32'h0001_0321, $sformatf("%s: ratio word %h", what, words[5]));
      check(words[7] == first + 32'(bin_total - 1) * step, $sformatf("%s: frequency %h", what, words[7]));
      check(words[8] > 32'(1024 + core_cycles) && words[8] < 32'(1100 + core_cycles),
            $sformatf("%s: cycle count %0d", what, words[8]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] words[$];
    logic [31:0] earlier[$];
    int          runs;

    // ---- reset and the packets that follow it
    #1;
    reset_engine(3);
    after_reset_handshake("power-up");

    status(words, "idle status");
    if (words.size() == 21) begin
      check(words[2][1:0] == ACT_IDLE, "activity after reset");
      check(words[2][3:2] == 2'b00, "tables invalid after reset");
      check(words[2][7:4] == 4'b0000, "captures empty after reset");
      check(words[6] == 32'd1, "one error packet counted after reset");
      check(words[7] == 32'd0, "no BIST after reset");
      check(words[8] == 32'd0 && words[9] == 32'd2 && words[10] == 32'h554 && words[11] == 32'h80,
            "register reset values");
    end

    // ---- framing errors
    send_words({32'h12_01_0000});
    expect_error(ERR_BAD_MARKER, 32'h12_01_0000, "bad marker");
    send_words({32'h12_02_0005, 32'h1, 32'h2});
    expect_error(ERR_BAD_MARKER, 32'h12_02_0005, "bad marker with bad length");
    send_words({header(OP_SET_REG, 3), 32'h0, 32'h1, 32'h2});
    expect_error(ERR_BAD_LENGTH, header(OP_SET_REG, 3), "length field differs");
    send_words({header(OP_SET_REG, 2), 32'h0});
    expect_error(ERR_BAD_LENGTH, header(OP_SET_REG, 2), "tlast early");
    send_words({header(OP_SET_REG, 2), 32'h0, 32'h1, 32'h2});
    expect_error(ERR_BAD_LENGTH, header(OP_SET_REG, 2), "tlast late");
    send_words({header(OP_STATUS, 0), 32'h0});
    expect_error(ERR_BAD_LENGTH, header(OP_STATUS, 0), "status with payload");
    send_words({header(8'h55, 1), 32'h0});
    expect_error(ERR_BAD_OPCODE, header(8'h55, 1), "unknown opcode");
    send_words({header(8'h55, 1), 32'h0, 32'h1});
    expect_error(ERR_BAD_LENGTH, header(8'h55, 1), "unknown opcode with wrong tlast");

    // ---- registers
    send_command(OP_SET_REG, {32'h1, 32'hFFFF_F7FF});
    expect_ack(header(OP_SET_REG, 2), "set exclusion");
    send_command(OP_GET_REG, {32'h1});
    get_packet(words);
    check(words.size() == 3 && words[0][23:16] == RSP_REG_VALUE && words[1] == 32'h1 && words[2] == 32'h7FF,
          "exclusion holds eleven bits");
    send_command(OP_SET_REG, {32'h3, 32'h1234_56A5});
    expect_ack(header(OP_SET_REG, 2), "set threshold");
    send_command(OP_GET_REG, {32'h3});
    get_packet(words);
    check(words.size() == 3 && words[2] == 32'hA5, "threshold holds eight bits");
    send_command(OP_GET_REG, {32'h4});
    expect_error(ERR_BAD_ARGUMENT, header(OP_GET_REG, 1), "register 4");
    send_command(OP_GET_REG, {32'h10});
    expect_error(ERR_BAD_ARGUMENT, header(OP_GET_REG, 1), "address bits 31:4");
    send_command(OP_SET_REG, {32'h8000_0002, 32'h0});
    expect_error(ERR_BAD_ARGUMENT, header(OP_SET_REG, 2), "set with address bits 31:4");
    send_command(OP_SET_REG, {32'h1, 32'h2});
    expect_ack(header(OP_SET_REG, 2), "restore exclusion");
    send_command(OP_SET_REG, {32'h3, 32'h40});
    expect_ack(header(OP_SET_REG, 2), "restore threshold");

    // ---- runs refused before tables and captures exist
    send_command(OP_SEARCH, {32'h0, 32'h0, 32'h0000_0101});
    expect_error(ERR_BUSY, header(OP_SEARCH, 3), "search with no capture and capture off");
    send_command(OP_MONITOR, {32'h1});
    expect_error(ERR_BUSY, header(OP_MONITOR, 1), "monitor with no capture and capture off");
    send_command(OP_SET_REG, {32'h0, 32'h1});
    expect_ack(header(OP_SET_REG, 2), "capture on");
    send_command(OP_SEARCH, {32'h0, 32'h0, 32'h0000_0101});
    expect_error(ERR_NO_TABLE, header(OP_SEARCH, 3), "search without tables");
    send_command(OP_MONITOR, {32'h1});
    expect_error(ERR_NO_TABLE, header(OP_MONITOR, 1), "monitor without twiddles");
    send_command(OP_SEARCH, {32'h0, 32'h0, 32'h0000_0000});
    expect_error(ERR_NO_TABLE, header(OP_SEARCH, 3), "no table outranks bad argument");

    // ---- loads
    twiddle_writes = 0;
    load_twiddle(256, 256, 32'h1000_0000);
    expect_ack(header(OP_LOAD_TWIDDLE, 256), "twiddle load");
    check(twiddle_writes == 256, $sformatf("twiddle writes %0d", twiddle_writes));
    for (int n = 0; n < 256; n++) begin
      if (twiddle_copy[n] != 32'h1000_0000 + 32'(n) * 32'h0101_0011) begin
        fail($sformatf("twiddle word %0d written as %h", n, twiddle_copy[n]));
        break;
      end
    end
    check_tables(1'b1, 1'b0, "after twiddle load");

    send_command(OP_SEARCH, {32'h0, 32'h0, 32'h0000_0101});
    expect_error(ERR_NO_TABLE, header(OP_SEARCH, 3), "search without code");

    gap_percent = 30;
    code_writes = 0;
    load_code(2048, 2048, 32'h2000_0000);
    expect_ack(header(OP_LOAD_CODE, 2048), "code load with gaps");
    gap_percent = 0;
    check(code_writes == 2048, $sformatf("code writes %0d", code_writes));
    for (int n = 0; n < 2048; n++) begin
      if (code_copy[n] != (32'h2000_0000 ^ (32'(n) * 32'h0003_0007))) begin
        fail($sformatf("code word %0d written as %h", n, code_copy[n]));
        break;
      end
    end
    check_tables(1'b1, 1'b1, "after code load");

    load_code(100, 2048, 32'h0);
    expect_error(ERR_BAD_LENGTH, header(OP_LOAD_CODE, 2048), "code load cut short");
    check_tables(1'b1, 1'b0, "after short code load");
    code_writes = 0;
    load_code(2050, 2048, 32'h2000_0000);
    expect_error(ERR_BAD_LENGTH, header(OP_LOAD_CODE, 2048), "code load too long");
    check(code_writes == 2048, $sformatf("long load wrote %0d words", code_writes));
    check_tables(1'b1, 1'b0, "after long code load");
    load_code(2048, 2048, 32'h2000_0000);
    expect_ack(header(OP_LOAD_CODE, 2048), "code reload");
    twiddle_writes = 0;
    load_twiddle(10, 255, 32'h0);
    expect_error(ERR_BAD_LENGTH, header(OP_LOAD_TWIDDLE, 255), "twiddle length field wrong");
    check(twiddle_writes == 0, "refused load wrote the table");
    send_words({header(OP_LOAD_TWIDDLE, 256)});
    expect_error(ERR_BAD_LENGTH, header(OP_LOAD_TWIDDLE, 256), "twiddle header alone");
    check_tables(1'b1, 1'b1, "refused loads leave the tables valid");

    // ---- capture, search and the acceptance table while it runs
    samples_on = 1'b1;
    send_command(OP_SEARCH, {32'h0000_1000, 32'hFFFF_FF00, 32'h0000_0305});
    repeat (20) @(posedge clk);
    status(words, "search waiting");
    if (words.size() == 21) begin
      check(words[2][1:0] == ACT_SEARCH, "activity search while waiting");
    end
    send_command(OP_SET_REG, {32'h1, 32'h3});
    expect_error(ERR_BUSY, header(OP_SET_REG, 2), "set during search");
    send_command(OP_SET_REG, {32'h9, 32'h3});
    expect_error(ERR_BUSY, header(OP_SET_REG, 2), "busy outranks bad argument");
    send_command(OP_GET_REG, {32'h1});
    get_packet(words);
    check(words.size() == 3 && words[2] == 32'd2, "get during search");
    twiddle_writes = 0;
    load_twiddle(256, 256, 32'h0);
    expect_error(ERR_BUSY, header(OP_LOAD_TWIDDLE, 256), "twiddle load during search");
    load_code(2048, 2048, 32'h0);
    expect_error(ERR_BUSY, header(OP_LOAD_CODE, 2048), "code load during search");
    check(twiddle_writes == 0, "refused load wrote during a search");
    load_code(20, 2048, 32'h0);
    expect_error(ERR_BAD_LENGTH, header(OP_LOAD_CODE, 2048), "short load during search");
    send_command(OP_SEARCH, {32'h0, 32'h0, 32'h0000_0101});
    expect_error(ERR_BUSY, header(OP_SEARCH, 3), "search during search");
    send_command(OP_MONITOR, {32'h1});
    expect_error(ERR_BUSY, header(OP_MONITOR, 1), "monitor during search");
    send_command(OP_READ_GRID, {32'h0});
    expect_error(ERR_BUSY, header(OP_READ_GRID, 1), "grid read during search");
    send_command(OP_BIST, no_payload);
    expect_error(ERR_BUSY, header(OP_BIST, 0), "BIST during search");
    check_tables(1'b1, 1'b1, "tables during search");
    check_search_result(32'h0000_1000, 32'hFFFF_FF00, 5, "first search");

    // a second search takes the next ready capture, which restarted at a break
    while (buffer0_state != BUF_FILLING && buffer1_state != BUF_FILLING) begin
      @(posedge clk);
    end
    repeat (3000) @(posedge clk);
    break_next = 1'b1;
    send_command(OP_SEARCH, {32'h0, 32'h10, 32'h0000_0201});
    check_search_result(32'h0, 32'h10, 1, "second search", gap_count);

    // ---- drops while one capture is searched and the other is ready
    sample_gap  = 1;
    core_cycles = 20000;
    send_command(OP_SEARCH, {32'h0, 32'h10, 32'h0000_0401});
    while (!core_busy) begin
      @(posedge clk);
    end
    repeat (9000) @(posedge clk);
    status(words, "drops during a search");
    if (words.size() == 21) begin
      check(words[2][7:4] == {BUF_READY, BUF_BUSY} || words[2][7:4] == {BUF_BUSY, BUF_READY},
            $sformatf("capture states %b during a search", words[2][7:4]));
      check(words[4] != 0, "samples dropped while no buffer was free");
      check(words[3] > 0, "last count taken");
    end
    check_search_result(32'h0, 32'h10, 1, "search with drops");
    sample_gap  = 2;
    core_cycles = 2000;

    // ---- monitor
    send_command(OP_MONITOR, {32'h5});
    expect_error(ERR_BAD_ARGUMENT, header(OP_MONITOR, 1), "monitor with five blocks");
    send_command(OP_SEARCH, {32'h0, 32'h0, 32'h0000_0500});
    expect_error(ERR_BAD_ARGUMENT, header(OP_SEARCH, 3), "search with no bin_total");
    send_command(OP_SEARCH, {32'h0, 32'h0, 32'h0000_0801});
    expect_error(ERR_BAD_ARGUMENT, header(OP_SEARCH, 3), "search with bits 31:11 set");
    send_command(OP_MONITOR, {32'h2});
    get_packet(words, 400000);
    check(words.size() == 19 && words[0][23:16] == RSP_MONITOR_RESULT, "monitor result");
    if (words.size() == 19) begin
      for (int p = 0; p < 8; p++) begin
        if (p < 3) begin
          check(words[3 + 2 * p] == 32'(100 + p) && words[4 + 2 * p] == 32'(1000 + p),
                $sformatf("monitor pair %0d", p));
        end else begin
          check(words[3 + 2 * p] == 32'hFFFF_FFFF && words[4 + 2 * p] == 32'd0,
                $sformatf("unused monitor pair %0d", p));
        end
      end
      check(words[2] == 32'd2047, "monitor flagged count");
    end

    // ---- grid readback, with the link stalling
    ready_percent = 40;
    send_command(OP_READ_GRID, {32'd2040});
    get_packet(words);
    check(words.size() == 18 && words[0][23:16] == RSP_GRID_DATA && words[1] == 32'd2040, "grid data header");
    if (words.size() == 18) begin
      for (int n = 0; n < 16; n++) begin
        check(words[2 + n] == grid_model[(2040 + n) % 2048], $sformatf("grid value %0d", n));
      end
    end
    ready_percent = 100;
    send_command(OP_READ_GRID, {32'h800});
    expect_error(ERR_BAD_ARGUMENT, header(OP_READ_GRID, 1), "grid index bits 31:11");

    // ---- back-to-back commands keep their order
    ready_percent = 30;
    send_words({header(OP_STATUS, 0)});
    send_words({header(OP_GET_REG, 1), 32'h2});
    send_words({32'h00_00_0000});
    send_words({header(OP_SET_REG, 2), 32'h3, 32'h41});
    get_status(words, 1'b0, "ordered status");
    get_packet(words);
    check(words.size() == 3 && words[0][23:16] == RSP_REG_VALUE && words[2] == 32'h554, "ordered get");
    expect_error(ERR_BAD_MARKER, 32'h0, "ordered error");
    expect_ack(header(OP_SET_REG, 2), "ordered set");
    ready_percent = 100;

    // ---- BIST by command
    status(earlier, "before BIST");
    send_command(OP_BIST, no_payload);
    repeat (100) @(posedge clk);
    send_command(OP_STATUS, no_payload);
    get_packet(words, 40000);
    if (words.size() == 21) begin
      check(words[2][1:0] == ACT_BIST, "activity during BIST");
    end else if (words.size() == 2) begin
      fail("BIST result arrived before the status");
      get_packet(words);
    end
    send_command(OP_GET_REG, {32'h0});
    get_packet(words);
    check(words.size() == 3 && words[2] == 32'd1, "get during BIST");
    send_command(OP_SET_REG, {32'h0, 32'h0});
    expect_error(ERR_BUSY, header(OP_SET_REG, 2), "set during BIST");
    load_twiddle(256, 256, 32'h0);
    expect_error(ERR_BUSY, header(OP_LOAD_TWIDDLE, 256), "load during BIST");
    send_command(OP_BIST, no_payload);
    expect_error(ERR_BUSY, header(OP_BIST, 0), "BIST during BIST");
    get_packet(words, 40000);
    check(words.size() == 2 && words[0] == {8'hA5, RSP_BIST_RESULT, 16'd1} && words[1] == 32'd0,
          $sformatf("BIST result %h", words.size() > 1 ? words[1] : 0));
    check(bist_done == 1'b1 && bist_fail == 1'b0, "bist_done after a command run");
    status(words, "after BIST");
    if (words.size() == 21) begin
      check(words[2][3:2] == 2'b00, "tables invalid after BIST");
      check(words[7] == 32'h0001_0000, $sformatf("BIST word %h", words[7]));
      check(words[4] > earlier[4], "samples counted as dropped during BIST");
    end
    send_command(OP_SEARCH, {32'h0, 32'h0, 32'h0000_0101});
    expect_error(ERR_NO_TABLE, header(OP_SEARCH, 3), "search after BIST");

    // ---- BIST from the pin, with a fault reported by the core
    core_fail = 12'h020;
    bist_start = 1'b1;
    repeat (50) @(posedge clk);
    check(bist_done == 1'b1, "bist_start ignored outside test mode");
    bist_start = 1'b0;
    test_mode  = 1'b1;
    repeat (5) @(posedge clk);
    bist_start = 1'b1;
    repeat (5) @(posedge clk);
    check(bist_done == 1'b0, "bist_done low while BIST runs");
    runs = 0;
    while (!bist_done && runs < 30000) begin
      @(posedge clk);
      runs = runs + 1;
    end
    check(runs > 10000 && runs < 25000, $sformatf("BIST took %0d cycles", runs));
    check(bist_fail == 1'b1, "bist_fail with a fault");
    expect_no_packet(100, "pin BIST sends no packet");
    bist_start = 1'b0;
    test_mode  = 1'b0;
    core_fail  = 12'h000;
    status(words, "after pin BIST");
    if (words.size() == 21) begin
      check(words[7] == 32'h0001_0200, $sformatf("fail map word %h", words[7]));
    end

    // ---- reset in the middle of a load and of a response
    load_both_tables("before reset");
    fork
      load_code(2048, 2048, 32'h0);
      begin
        repeat (700) @(posedge clk);
        reset_engine(16);
      end
    join_any
    disable fork;
    cmd_tvalid = 1'b0;
    cmd_tlast  = 1'b0;
    after_reset_handshake("reset in a load");
    check_tables(1'b0, 1'b0, "tables after reset");

    ready_percent = 0;
    send_command(OP_STATUS, no_payload);
    repeat (40) @(posedge clk);
    reset_engine(3);
    ready_percent = 100;
    after_reset_handshake("reset in a response");

    // a command offered through the reset and in the first cycle after it
    rst_acq_n  = 1'b0;
    cmd_tvalid = 1'b1;
    cmd_tdata  = header(OP_STATUS, 0);
    cmd_tlast  = 1'b1;
    repeat (3) @(posedge clk);
    #(ACQ_PERIOD / 3);
    rst_acq_n = 1'b1;
    received_words   = {};
    received_lengths = {};
    begin
      bit accepted;
      do begin
        accepted = cmd_tready;
        @(negedge clk);
      end while (!accepted);
    end
    cmd_tvalid = 1'b0;
    cmd_tlast  = 1'b0;
    get_status(words, 1'b1, "early first status");
    get_status(words, 1'b1, "early second status");
    expect_error(ERR_RESYNC, header(OP_STATUS, 0), "early resync");

    // ---- wrap up
    repeat (20) @(posedge clk);
    $display("control_tb: %0d checks, %0d errors, %0d core runs", checks, errors, core_runs);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #(8_000_000_000);
    $display("control_tb: timeout");
    $display("FAIL");
    $finish;
  end

endmodule
