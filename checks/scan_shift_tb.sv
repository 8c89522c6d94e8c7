// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  import scan_view::*;

  localparam real SHIFT_PERIOD = 50.0;
  localparam int  REPORTED     = 4;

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

  // test_bypass is held at 1, as the tester holds it through shift and
  // capture. Every flop then takes its scan input, so the bypass muxes do
  // not change the shift.
  acq_engine dut (
    .clk_acq     (clk_acq),
    .rst_acq_n   (1'b1),
    .cmd_tdata   (32'd0),
    .cmd_tvalid  (1'b0),
    .cmd_tlast   (1'b0),
    .cmd_tready  (cmd_tready),
    .rsp_tdata   (rsp_tdata),
    .rsp_tvalid  (rsp_tvalid),
    .rsp_tlast   (rsp_tlast),
    .rsp_tready  (1'b1),
    .clk_fe      (clk_fe),
    .rst_fe_n    (1'b1),
    .fe_i        (2'b00),
    .fe_q        (2'b00),
    .fe_valid    (1'b0),
    .test_mode   (1'b1),
    .test_bypass (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // ==========================================================================
  // Chains from the scan chain view
  // ==========================================================================
  // The package scan_view and the module scan_view_flops are written from the
  // view. The package gives each chain's ports, clock, length and polarities.
  // The module holds the Q of the flop at position p of each chain in bit
  // p - 1 of its state, and the flop's name.
  scan_view_flops flops ();

  int out_errors  [SCAN_CHAINS];
  int out_checked [SCAN_CHAINS];
  int flop_errors [SCAN_CHAINS];
  int flop_checked[SCAN_CHAINS];
  int wrong_flops [SCAN_CHAINS];
  bit wrong       [SCAN_CHAINS][SCAN_WIDTH];
  int out_reported[SCAN_CHAINS];

  // Every scan port bit must belong to exactly one chain of the view.
  function automatic int view_faults();
    int faults;
    int in_users [$bits(scan_in)];
    int out_users[$bits(scan_out)];
    faults = 0;
    if (SCAN_CHAINS != $bits(scan_out)) begin
      $display("view: %0d chains for %0d scan_out ports", SCAN_CHAINS, $bits(scan_out));
      faults++;
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (scan_in_bit[chain] >= $bits(scan_in) || scan_out_bit[chain] >= $bits(scan_out)) begin
        $display("view: chain %0d names a scan port outside the block", chain);
        faults++;
      end else begin
        in_users[scan_in_bit[chain]]++;
        out_users[scan_out_bit[chain]]++;
      end
    end
    for (int bit_index = 0; bit_index < $bits(scan_out); bit_index++) begin
      if (in_users[bit_index] != 1 || out_users[bit_index] != 1) begin
        $display("view: scan_in[%0d] is on %0d chains and scan_out[%0d] on %0d", bit_index, in_users[bit_index],
                 bit_index, out_users[bit_index]);
        faults++;
      end
    end
    return faults;
  endfunction

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain takes an alternating pattern twice its length, then zeros with
  // a single one, placed apart for each chain so that a swap of two chains
  // shows. A flop too many or too few moves the one by a cycle, and two flops
  // listed in each other's place hold the one at the wrong shift.
  function automatic logic pattern_bit(int chain, int shift);
    int one_at;
    one_at = 3 * scan_length[chain] + 5 * chain;
    if (shift < 2 * scan_length[chain]) begin
      return logic'((shift + chain) % 2);
    end
    return logic'(shift == one_at);
  endfunction

  function automatic int shifts_needed(int chain);
    return 4 * scan_length[chain] + 5 * chain + 8;
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // The chains of one clock shift together while the other clock stays low,
  // so a chain listed on the wrong clock does not shift. Inputs change and
  // outputs are compared on the falling edge.
  task automatic pulse(input bit fe_clock);
    #(SHIFT_PERIOD / 2);
    if (fe_clock) begin
      clk_fe = 1'b1;
    end else begin
      clk_acq = 1'b1;
    end
    #(SHIFT_PERIOD / 2);
    if (fe_clock) begin
      clk_fe = 1'b0;
    end else begin
      clk_acq = 1'b0;
    end
  endtask

  // After rising edge m, the flop at position p holds pattern bit m - p, and
  // scan_out holds pattern bit m - length. Each wrong flop is reported at its
  // first error.
  task automatic check_flops(int chain, int edges, logic [SCAN_WIDTH-1:0] expected, logic [SCAN_WIDTH-1:0] known);
    logic [SCAN_WIDTH-1:0] state;
    state = flops.state[chain];
    flop_checked[chain] += $countones(known);
    if (((state ^ expected) & known) === '0) begin
      return;
    end
    for (int index = 0; index < scan_length[chain]; index++) begin
      if (known[index] && state[index] !== expected[index]) begin
        flop_errors[chain]++;
        if (!wrong[chain][index]) begin
          wrong[chain][index] = 1'b1;
          wrong_flops[chain]++;
          if (wrong_flops[chain] <= REPORTED) begin
            $display("chain %0d: after %0d shifts flop %0d %s is %b, expected %b", chain, edges, index + 1,
                     flops.name[chain][index], state[index], expected[index]);
          end
        end
      end
    end
  endtask

  task automatic run_chains(input bit fe_clock);
    int                    needed;
    logic                  expected;
    logic [SCAN_WIDTH-1:0] shifted[SCAN_CHAINS];
    logic [SCAN_WIDTH-1:0] known  [SCAN_CHAINS];
    logic [SCAN_WIDTH-1:0] used   [SCAN_CHAINS];

    needed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (scan_on_fe[chain] == fe_clock) begin
        needed = (shifts_needed(chain) > needed) ? shifts_needed(chain) : needed;
        scan_in[scan_in_bit[chain]] = pattern_bit(chain, 0);
        shifted[chain] = '0;
        known[chain]   = '0;
        used[chain]    = {SCAN_WIDTH{1'b1}} >> (SCAN_WIDTH - scan_length[chain]);
      end
    end

    for (int edges = 1; edges <= needed; edges++) begin
      pulse(fe_clock);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (scan_on_fe[chain] != fe_clock) begin
          continue;
        end
        shifted[chain] = {shifted[chain][SCAN_WIDTH-2:0], pattern_bit(chain, edges - 1)};
        known[chain]   = {known[chain][SCAN_WIDTH-2:0], 1'b1} & used[chain];
        check_flops(chain, edges, shifted[chain] ^ scan_polarity[chain], known[chain]);

        if (edges >= scan_length[chain]) begin
          expected = pattern_bit(chain, edges - scan_length[chain]) ^ logic'(scan_inverted[chain]);
          out_checked[chain]++;
          if (scan_out[scan_out_bit[chain]] !== expected) begin
            out_errors[chain]++;
            if (out_reported[chain] < REPORTED) begin
              out_reported[chain]++;
              $display("chain %0d: after %0d shifts scan_out is %b, expected %b", chain, edges,
                       scan_out[scan_out_bit[chain]], expected);
            end
          end
        end
        scan_in[scan_in_bit[chain]] = pattern_bit(chain, edges);
      end
    end
  endtask

  initial begin
    int failed;
    int flops;
    if (view_faults()) begin
      $fatal(1, "SCAN SHIFT FAIL: the view does not match the scan ports of the block");
    end

    run_chains(1'b0);
    run_chains(1'b1);

    failed = 0;
    flops  = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      string status;
      status = "PASS";
      if (out_errors[chain] || flop_errors[chain]) begin
        status = $sformatf("FAIL, %0d scan_out errors, %0d flop errors in %0d flops", out_errors[chain],
                           flop_errors[chain], wrong_flops[chain]);
      end else if (out_checked[chain] == 0 || flop_checked[chain] == 0) begin
        status = "FAIL, nothing checked";
      end
      $display("chain %0d  %s %5d flops  %5d scan_out bits  %8d flop bits  %s", chain,
               scan_on_fe[chain] ? "clk_fe " : "clk_acq", scan_length[chain], out_checked[chain], flop_checked[chain],
               status);
      flops += scan_length[chain];
      if (status != "PASS") begin
        failed++;
      end
    end

    if (failed) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, SCAN_CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops in the order of the view, every pattern out after exactly its chain length",
               SCAN_CHAINS, flops);
    end
    $finish;
  end

endmodule
