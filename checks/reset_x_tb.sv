// ============================================================================
// reset_x_tb.sv : control outputs known after reset from X
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;

  localparam real ACQ_PERIOD   = 8.566;
  localparam real FE_PERIOD    = 61.035;
  localparam int  RESET_CYCLES = 3;
  localparam int  CHECK_CYCLES = 400;
  localparam int  OUTPUTS      = 5;

  // ==========================================================================
  // Block
  // ==========================================================================
  logic        clk_acq    = 1'b0;
  logic        clk_fe     = 1'b0;
  logic        rst_acq_n  = 1'b1;
  logic        rst_fe_n   = 1'b1;
  logic [31:0] cmd_tdata  = '0;
  logic        cmd_tvalid = 1'b0;
  logic        cmd_tlast  = 1'b0;
  logic        cmd_tready;
  logic [31:0] rsp_tdata;
  logic        rsp_tvalid;
  logic        rsp_tlast;
  logic [1:0]  fe_i       = '0;
  logic [1:0]  fe_q       = '0;
  logic        fe_valid   = 1'b0;
  logic [7:0]  scan_out;
  logic        bist_done;
  logic        bist_fail;

  // The RTL has no test_bypass port, so its run defines NO_TEST_POINTS.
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
    .fe_i        (fe_i),
    .fe_q        (fe_q),
    .fe_valid    (fe_valid),
    .test_mode   (1'b0),
`ifndef NO_TEST_POINTS
    .test_bypass (1'b0),
`endif
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_fe starts at a random phase to clk_acq, set by the seed.
  always #(ACQ_PERIOD / 2) clk_acq = ~clk_acq;

  initial begin
    real fe_phase;
    fe_phase = FE_PERIOD * $urandom_range(1, 999) / 1000.0;
    #(fe_phase);
    forever #(FE_PERIOD / 2) clk_fe = ~clk_fe;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  logic [OUTPUTS-1:0] control;
  string              names [OUTPUTS] = '{"cmd_tready", "rsp_tvalid", "rsp_tlast", "bist_done", "bist_fail"};

  assign control = {bist_fail, bist_done, rsp_tlast, rsp_tvalid, cmd_tready};

  int unknown_cycles [OUTPUTS];
  int first_unknown  [OUTPUTS];
  int response_words;

  // ==========================================================================
  // Samples and commands
  // ==========================================================================
  // A sample arrives in every eighth clk_fe cycle once rst_fe_n is released.
  initial begin
    int cycle;
    cycle = 0;
    forever begin
      @(posedge clk_fe);
      #1;
      cycle++;
      fe_valid = rst_fe_n && (cycle % 8 == 0);
      fe_i     = 2'($urandom);
      fe_q     = 2'($urandom);
    end
  end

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

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    real     reset_offset;
    int      failed;
    int      start_unknown;

    // Clocks run from the X start before any reset. The design's assertions
    // are held off until the first reset ends, because they read X state.
    $assertoff(0, dut);
    repeat (10) @(posedge clk_acq);
    #(ACQ_PERIOD / 2);
    start_unknown = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      start_unknown += $isunknown(control[output_index]);
    end
    $display("before reset %0d of %0d control outputs are unknown", start_unknown, OUTPUTS);

    // both resets asserted at a random point, each for its minimum length
    reset_offset = ACQ_PERIOD * $urandom_range(0, 999) / 1000.0;
    #(reset_offset);
    rst_acq_n = 1'b0;
    rst_fe_n  = 1'b0;
    fork
      #(RESET_CYCLES * ACQ_PERIOD) rst_acq_n = 1'b1;
      #(RESET_CYCLES * FE_PERIOD)  rst_fe_n  = 1'b1;
    join_any
    $display("rst_acq_n released at %0.3f ns", $realtime);
    $asserton(0, dut);

    fork
      begin
        for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
          @(negedge clk_acq);
          if (rsp_tvalid === 1'b1) begin
            response_words++;
          end
          for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
            if ($isunknown(control[output_index])) begin
              if (unknown_cycles[output_index] == 0) begin
                first_unknown[output_index] = cycle;
              end
              unknown_cycles[output_index]++;
            end
          end
        end
      end
      begin
        // the RESYNC packet, then a STATUS command, after the status packets
        repeat (120) @(posedge clk_acq);
        send_word(32'hA501_0000, 1'b1);
        repeat (10) @(posedge clk_acq);
        send_word(32'hA501_0000, 1'b1);
      end
    join

    failed = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown_cycles[output_index]) begin
        failed++;
        $display("%s unknown in %0d of %0d cycles, first in cycle %0d after the release of rst_acq_n",
                 names[output_index], unknown_cycles[output_index], CHECK_CYCLES, first_unknown[output_index]);
      end
    end
    $display("%0d response words seen", response_words);

    if (start_unknown == 0) begin
      $error("RESET X FAIL: the start state was not unknown, so the run shows nothing");
    end else if (failed) begin
      $error("RESET X FAIL: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    end else begin
      $display("RESET X PASS: %0d control outputs known in each of %0d cycles after reset", OUTPUTS, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
