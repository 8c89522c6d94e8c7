// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam int  FE_CHAIN     = 7;
  localparam real SHIFT_PERIOD = 50.0;

  // ==========================================================================
  // Block
  // ==========================================================================
  logic        clk_acq = 1'b0;
  logic        clk_fe  = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] rsp_tdata;
  logic        cmd_tready;
  logic        rsp_tvalid;
  logic        rsp_tlast;
  logic        bist_done;
  logic        bist_fail;

  acq_engine dut (
    .clk_acq    (clk_acq),
    .rst_acq_n  (1'b1),
    .cmd_tdata  (32'd0),
    .cmd_tvalid (1'b0),
    .cmd_tlast  (1'b0),
    .cmd_tready (cmd_tready),
    .rsp_tdata  (rsp_tdata),
    .rsp_tvalid (rsp_tvalid),
    .rsp_tlast  (rsp_tlast),
    .rsp_tready (1'b1),
    .clk_fe     (clk_fe),
    .rst_fe_n   (1'b1),
    .fe_i       (2'b00),
    .fe_q       (2'b00),
    .fe_valid   (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // The tester runs both shift clocks at 20 MHz. The clk_fe chain is shifted
  // a quarter period later, so that its edges never meet those of clk_acq.
  always #(SHIFT_PERIOD / 2) clk_acq = ~clk_acq;

  initial begin
    #(SHIFT_PERIOD / 4);
    forever #(SHIFT_PERIOD / 2) clk_fe = ~clk_fe;
  end

  // ==========================================================================
  // Chain lengths from the netlist
  // ==========================================================================
  int length [CHAINS];
  int invert [CHAINS];
  int errors [CHAINS];
  int checked[CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("scan_invert%0d=%%d", chain), invert[chain])) begin
        invert[chain] = 0;
      end
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain takes an alternating pattern twice its length, then zeros with
  // a single one, placed apart for each chain so that a swap of two chains
  // shows. A flop too many or too few moves the one by a cycle.
  function automatic logic pattern_bit(int chain, int shift);
    int one_at;
    one_at = 3 * length[chain] + 5 * chain;
    if (shift < 2 * length[chain]) begin
      return logic'((shift + chain) % 2);
    end
    return logic'(shift == one_at);
  endfunction

  function automatic int shifts_needed(int chain);
    return 4 * length[chain] + 5 * chain + 8;
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // After rising edge m, scan_out holds the bit shifted in at edge m - length
  // + 1, which is pattern bit m - length. Inputs change on the falling edge.
  task automatic run_chains(input int first, input int last, input bit fe_clock);
    int edges;
    int needed;
    logic expected;
    needed = 0;
    for (int chain = first; chain <= last; chain++) begin
      needed = (shifts_needed(chain) > needed) ? shifts_needed(chain) : needed;
    end

    for (int chain = first; chain <= last; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end

    for (edges = 1; edges <= needed; edges++) begin
      if (fe_clock) begin
        @(negedge clk_fe);
      end else begin
        @(negedge clk_acq);
      end

      for (int chain = first; chain <= last; chain++) begin
        if (edges >= length[chain]) begin
          expected = pattern_bit(chain, edges - length[chain]) ^ logic'(invert[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("chain %0d: after %0d shifts scan_out is %b, expected %b", chain, edges, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, edges);
      end
    end
  endtask

  initial begin
    int failed;
    int flops;
    #1;
    fork
      run_chains(0, FE_CHAIN - 1, 1'b0);
      run_chains(FE_CHAIN, FE_CHAIN, 1'b1);
    join

    failed = 0;
    flops  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  %s %5d flops  %6d bits checked  %s", chain, chain == FE_CHAIN ? "clk_fe " : "clk_acq",
               length[chain], checked[chain], errors[chain] ? $sformatf("FAIL, %0d errors", errors[chain]) : "PASS");
      flops += length[chain];
      if (errors[chain] || checked[chain] == 0) begin
        failed++;
      end
    end

    if (failed) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, every pattern out after exactly its chain length", CHAINS, flops);
    end
    $finish;
  end

endmodule
