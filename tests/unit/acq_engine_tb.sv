// ============================================================================
// acq_engine_tb.sv : top-level smoke run of one reference case
// ============================================================================
`timescale 1ps/1ps

module acq_engine_tb;
  import acq_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------
  localparam int ACQ_PERIOD = 8566;
  localparam int FE_PERIOD  = 61036;

  logic        clk_acq = 1'b0;
  logic        clk_fe  = 1'b0;
  logic        rst_acq_n = 1'b1;
  logic        rst_fe_n  = 1'b1;
  logic [31:0] cmd_tdata = '0;
  logic        cmd_tvalid = 1'b0;
  logic        cmd_tlast = 1'b0;
  logic        cmd_tready;
  logic [31:0] rsp_tdata;
  logic        rsp_tvalid;
  logic        rsp_tlast;
  logic        rsp_tready = 1'b1;
  logic [1:0]  fe_i = '0;
  logic [1:0]  fe_q = '0;
  logic        fe_valid = 1'b0;
  logic [7:0]  scan_out;
  logic        bist_done;
  logic        bist_fail;

  always #(ACQ_PERIOD / 2) clk_acq = ~clk_acq;
  always #(FE_PERIOD / 2) clk_fe = ~clk_fe;

  acq_engine u_dut (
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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  logic [3:0]  samples  [8192];
  logic [31:0] twiddles [256];
  logic [31:0] codes    [2048];
  logic [31:0] settings [8];
  logic [31:0] expected [18];
  logic [31:0] grid     [2048];
  string       folder;

  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic logic [31:0] header(input logic [7:0] opcode, input int length);
    return {8'hA5, opcode, 16'(length)};
  endfunction

  // --------------------------------------------------------------------------
  // Command link, driven at the falling edge
  // --------------------------------------------------------------------------
  task automatic send_words(input logic [31:0] words[$]);
    bit accepted;
    @(negedge clk_acq);
    for (int n = 0; n < words.size(); n++) begin
      cmd_tvalid = 1'b1;
      cmd_tdata  = words[n];
      cmd_tlast  = (n == words.size() - 1);
      do begin
        accepted = cmd_tready;
        @(negedge clk_acq);
      end while (!accepted);
    end
    cmd_tvalid = 1'b0;
    cmd_tlast  = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Response link
  // --------------------------------------------------------------------------
  logic [31:0] received_words [$];
  int          received_lengths [$];
  int          current_length = 0;

  always @(posedge clk_acq) begin
    if (rsp_tvalid && rsp_tready) begin
      received_words.push_back(rsp_tdata);
      current_length = current_length + 1;
      if (rsp_tlast) begin
        received_lengths.push_back(current_length);
        current_length = 0;
      end
    end
  end

  task automatic get_packet(output logic [31:0] words[$], input int timeout);
    int length;
    int waited;
    waited = 0;
    words  = {};
    while (received_lengths.size() == 0) begin
      @(posedge clk_acq);
      waited = waited + 1;
      if (waited > timeout) begin
        fail("no response");
        return;
      end
    end
    length = received_lengths.pop_front();
    for (int n = 0; n < length; n++) begin
      words.push_back(received_words.pop_front());
    end
  endtask

  task automatic expect_opcode(input logic [7:0] opcode, output logic [31:0] words[$],
                               input int timeout, input string what);
    get_packet(words, timeout);
    if (words.size() == 0) begin
      return;
    end
    if (words[0][31:24] != 8'hA5 || words[0][23:16] != opcode || int'(words[0][15:0]) != words.size() - 1) begin
      fail($sformatf("%s: header %h, expected opcode %h", what, words[0], opcode));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] words[$];
    logic [31:0] payload[$];
    int          search_cycles;

    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/gps";
    end
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/twiddle.hex"}, twiddles);
    $readmemh({folder, "/code.hex"}, codes);
    $readmemh({folder, "/command.hex"}, settings);
    $readmemh({folder, "/expect.hex"}, expected);
    $readmemh({folder, "/grid.hex"}, grid);

    // resets at their minimum lengths
    #1;
    rst_acq_n = 1'b0;
    rst_fe_n  = 1'b0;
    #(3 * FE_PERIOD + 777);
    rst_acq_n = 1'b1;
    rst_fe_n  = 1'b1;

    expect_opcode(RSP_STATUS, words, 1000, "first status");
    expect_opcode(RSP_STATUS, words, 1000, "second status");
    send_words({header(OP_STATUS, 0)});
    expect_opcode(RSP_ERROR, words, 1000, "resync");
    if (words.size() == 3 && words[1] != 32'd7) begin
      fail("first packet not answered by RESYNC");
    end

    // registers and tables
    for (int r = 1; r < 4; r++) begin
      send_words({header(OP_SET_REG, 2), 32'(r), settings[r - 1]});
      expect_opcode(RSP_ACK, words, 1000, "register");
    end
    payload = {header(OP_LOAD_TWIDDLE, 256)};
    for (int n = 0; n < 256; n++) begin
      payload.push_back(twiddles[n]);
    end
    send_words(payload);
    expect_opcode(RSP_ACK, words, 1000, "twiddle load");
    payload = {header(OP_LOAD_CODE, 2048)};
    for (int n = 0; n < 2048; n++) begin
      payload.push_back(codes[n]);
    end
    send_words(payload);
    expect_opcode(RSP_ACK, words, 1000, "code load");

    // capture: the first sample after CAPTURE_CTRL rises has count 0
    send_words({header(OP_SET_REG, 2), 32'd0, 32'd1});
    expect_opcode(RSP_ACK, words, 1000, "capture on");
    @(negedge clk_fe);
    for (int n = 0; n < 8192; n++) begin
      fe_valid = 1'b1;
      {fe_i, fe_q} = samples[n];
      @(negedge clk_fe);
    end
    fe_valid = 1'b0;

    // run
    payload = {header(settings[3][7:0], settings[3][7:0] == OP_SEARCH ? 3 : 1)};
    if (settings[3][7:0] == OP_SEARCH) begin
      payload.push_back(settings[4]);
      payload.push_back(settings[5]);
      payload.push_back(settings[6]);
    end else begin
      payload.push_back(settings[4]);
    end
    send_words(payload);

    if (settings[3][7:0] == OP_SEARCH) begin
      expect_opcode(RSP_SEARCH_RESULT, words, 3_000_000, "search result");
      if (words.size() == 9) begin
        for (int n = 0; n < 7; n++) begin
          if (words[1 + n] != expected[n]) begin
            fail($sformatf("search word %0d is %h, expected %h", n, words[1 + n], expected[n]));
          end
        end
        search_cycles = int'(words[8]);
        $display("acq_engine_tb: delay %0d bin %0d peak %0d runner-up %0d ratio %h in %0d cycles",
                 words[1], words[2], words[3], words[4], words[5], search_cycles);
      end
    end else begin
      expect_opcode(RSP_MONITOR_RESULT, words, 3_000_000, "monitor result");
      if (words.size() == 19) begin
        for (int n = 0; n < 18; n++) begin
          if (words[1 + n] != expected[n]) begin
            fail($sformatf("monitor word %0d is %h, expected %h", n, words[1 + n], expected[n]));
          end
        end
      end
    end

    // grid readback
    for (int d0 = 0; d0 < 2048; d0 += 512) begin
      send_words({header(OP_READ_GRID, 1), 32'(d0)});
      expect_opcode(RSP_GRID_DATA, words, 2000, "grid data");
      if (words.size() == 18) begin
        for (int n = 0; n < 16; n++) begin
          if (words[2 + n] != grid[(d0 + n) % 2048]) begin
            fail($sformatf("grid %0d is %h, expected %h", d0 + n, words[2 + n], grid[(d0 + n) % 2048]));
          end
        end
      end
    end

    // memory BIST
    send_words({header(OP_BIST, 0)});
    expect_opcode(RSP_BIST_RESULT, words, 30000, "BIST result");
    if (words.size() == 2 && words[1] != 32'd0) begin
      fail($sformatf("BIST fail map %h", words[1]));
    end
    if (!bist_done || bist_fail) begin
      fail("bist_done or bist_fail after BIST");
    end

    $display("acq_engine_tb: %s, %0d errors", folder, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
