// ============================================================================
// bist_tb.sv : memory BIST by packet and by the test pins
// ============================================================================
`timescale 1ns/1ps

module bist_tb;

  localparam real ACQ_PERIOD   = 8.566;
  localparam real FE_PERIOD    = 61.035;
  localparam int  RESET_CYCLES = 3;
  localparam int  BIST_CYCLES  = 25000;

  localparam logic [31:0] STATUS_COMMAND = 32'hA501_0000;
  localparam logic [31:0] BIST_COMMAND   = 32'hA530_0000;
  localparam logic [31:0] STATUS_HEADER  = 32'hA581_0014;
  localparam logic [31:0] ERROR_HEADER   = 32'hA5E0_0002;
  localparam logic [31:0] RESULT_HEADER  = 32'hA592_0001;
  localparam logic [31:0] RESYNC         = 32'd7;

  // ==========================================================================
  // Block
  // ==========================================================================
  logic        clk_acq     = 1'b0;
  logic        clk_fe      = 1'b0;
  logic        rst_acq_n   = 1'b0;
  logic        rst_fe_n    = 1'b0;
  logic [31:0] cmd_tdata   = '0;
  logic        cmd_tvalid  = 1'b0;
  logic        cmd_tlast   = 1'b0;
  logic        cmd_tready;
  logic [31:0] rsp_tdata;
  logic        rsp_tvalid;
  logic        rsp_tlast;
  logic        test_mode   = 1'b0;
  logic        test_bypass = 1'b0;
  logic        bist_start  = 1'b0;
  logic [7:0]  scan_out;
  logic        bist_done;
  logic        bist_fail;

  acq_engine dut (
    .clk_acq     (clk_acq),
    .rst_acq_n   (rst_acq_n),
    .cmd_tdata   (cmd_tdata),
    .cmd_tvalid  (cmd_tvalid),
    .cmd_tlast   (cmd_tlast),
    .cmd_tready  (cmd_tready),
    .rsp_tdata   (rsp_tdata),
    .rsp_tvalid  (rsp_tvalid),
    .rsp_tlast   (rsp_tlast),
    .rsp_tready  (1'b1),
    .clk_fe      (clk_fe),
    .rst_fe_n    (rst_fe_n),
    .fe_i        (2'b00),
    .fe_q        (2'b00),
    .fe_valid    (1'b0),
    .test_mode   (test_mode),
    .test_bypass (test_bypass),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  always #(ACQ_PERIOD / 2) clk_acq = ~clk_acq;
  always #(FE_PERIOD / 2)  clk_fe  = ~clk_fe;

  // ==========================================================================
  // Response link
  // ==========================================================================
  logic [31:0] received [$];
  logic [31:0] packets  [$][$];

  always @(posedge clk_acq) begin
    if (rsp_tvalid === 1'b1) begin
      received.push_back(rsp_tdata);
      if (rsp_tlast === 1'b1) begin
        packets.push_back(received);
        received.delete();
      end
    end
  end

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endtask

  task automatic send_word(input logic [31:0] data, input logic last);
    @(posedge clk_acq);
    #1;
    cmd_tdata  = data;
    cmd_tvalid = 1'b1;
    cmd_tlast  = last;
    do begin
      @(posedge clk_acq);
    end while (cmd_tready !== 1'b1);
    #1;
    cmd_tvalid = 1'b0;
    cmd_tlast  = 1'b0;
    cmd_tdata  = '0;
  endtask

  task automatic receive(input string name, input int cycles, output logic [31:0] packet [$]);
    int waited;
    waited = 0;
    while (packets.size() == 0 && waited < cycles) begin
      @(posedge clk_acq);
      waited++;
    end
    #1;
    if (packets.size() == 0) begin
      fail($sformatf("no %s within %0d cycles", name, cycles));
      packet = {};
    end else begin
      packet = packets.pop_front();
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  logic [31:0] expect_map;
  logic [31:0] packet [$];
  logic [15:0] packet_map;
  logic [15:0] status_map;
  int          cycles;

  initial begin
    if (!$value$plusargs("expect_map=%h", expect_map)) begin
      expect_map = '0;
    end

    // +test_bypass=1 holds the read-data bypass on for the whole run, as a
    // tester may leave it after a stuck-at run.
    if (!$value$plusargs("test_bypass=%b", test_bypass)) begin
      test_bypass = 1'b0;
    end
    $display("test_bypass held at %b", test_bypass);

    // both resets for their minimum lengths
    #(RESET_CYCLES * ACQ_PERIOD + 1.0) rst_acq_n = 1'b1;
    #(RESET_CYCLES * FE_PERIOD) rst_fe_n = 1'b1;

    for (int copy = 0; copy < 2; copy++) begin
      receive("status packet after reset", 2000, packet);
      if (packet.size() != 21 || packet[0] !== STATUS_HEADER) begin
        fail($sformatf("status packet %0d after reset: %0d words, header %h", copy, packet.size(), packet.size() ? packet[0] : 32'h0));
      end
    end

    // RESYNC: the first packet after reset is discarded
    send_word(STATUS_COMMAND, 1'b1);
    receive("RESYNC error", 200, packet);
    if (packet.size() != 3 || packet[0] !== ERROR_HEADER || packet[1] !== RESYNC) begin
      fail("first packet after reset not answered by RESYNC");
    end

    // ------------------------------------------------------------------------
    // BIST by packet
    // ------------------------------------------------------------------------
    send_word(BIST_COMMAND, 1'b1);
    receive("BIST_RESULT", BIST_CYCLES, packet);
    if (packet.size() != 2 || packet[0] !== RESULT_HEADER) begin
      fail($sformatf("BIST command answered by %0d words, header %h", packet.size(), packet.size() ? packet[0] : 32'h0));
      packet_map = 'x;
    end else begin
      packet_map = packet[1][15:0];
      if (packet[1][31:16] !== 16'h0000) begin
        fail($sformatf("BIST_RESULT word %h has bits above the fail map", packet[1]));
      end
    end
    $display("BIST by packet: fail map %h", packet_map);
    if (packet_map !== expect_map[15:0]) begin
      fail($sformatf("BIST by packet: fail map %h, expected %h", packet_map, expect_map[15:0]));
    end
    if (bist_done !== 1'b1 || bist_fail !== (expect_map[15:0] != 0)) begin
      fail($sformatf("after BIST by packet bist_done %b, bist_fail %b", bist_done, bist_fail));
    end

    // ------------------------------------------------------------------------
    // BIST in test mode
    // ------------------------------------------------------------------------
    repeat (4) @(posedge clk_acq);
    #1;
    test_mode = 1'b1;
    repeat (4) @(posedge clk_acq);
    #1;
    bist_start = 1'b1;

    cycles = 0;
    while (bist_done !== 1'b0 && cycles < 10) begin
      @(posedge clk_acq);
      cycles++;
    end
    if (bist_done !== 1'b0) begin
      fail("bist_done did not fall after bist_start");
    end

    cycles = 0;
    while (bist_done !== 1'b1 && cycles < BIST_CYCLES) begin
      @(posedge clk_acq);
      cycles++;
      if ($isunknown({bist_done, bist_fail})) begin
        fail("bist_done or bist_fail unknown during the run");
        break;
      end
    end
    #1;
    if (bist_done !== 1'b1) begin
      fail($sformatf("bist_done not high within %0d cycles", BIST_CYCLES));
    end
    $display("BIST by pin: bist_done after %0d cycles, bist_fail %b", cycles, bist_fail);
    if (bist_fail !== (expect_map[15:0] != 0)) begin
      fail($sformatf("BIST by pin: bist_fail %b, expected %b", bist_fail, expect_map[15:0] != 0));
    end

    bist_start = 1'b0;
    repeat (4) @(posedge clk_acq);
    #1;
    test_mode = 1'b0;

    // the fail map of the pin run, from the status packet
    send_word(STATUS_COMMAND, 1'b1);
    receive("status packet", 200, packet);
    if (packet.size() != 21 || packet[0] !== STATUS_HEADER) begin
      fail("STATUS after the pin run not answered");
      status_map = 'x;
    end else begin
      status_map = packet[7][15:0];
      if (packet[7][16] !== 1'b1) begin
        fail("status word 6 does not show a finished BIST run");
      end
    end
    $display("BIST by pin: fail map %h", status_map);
    if (status_map !== expect_map[15:0]) begin
      fail($sformatf("BIST by pin: fail map %h, expected %h", status_map, expect_map[15:0]));
    end

    if (errors) begin
      $error("BIST FAIL: %0d errors, fail map %h by packet and %h by pin, test_bypass %b", errors, packet_map,
             status_map, test_bypass);
    end else begin
      $display("BIST PASS: fail map %h by packet and by pin, as expected, test_bypass %b", packet_map, test_bypass);
    end
    $finish;
  end

endmodule
