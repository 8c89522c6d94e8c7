// ============================================================================
// sample_fifo_tb.sv : resets, ordering and counts of the sample FIFO
// ============================================================================
`timescale 1ps/1ps

module sample_fifo_tb;

  // --------------------------------------------------------------------------
  // Clocks and minimum reset lengths
  // --------------------------------------------------------------------------
  localparam int  ACQ_PERIOD     = 8566;
  localparam int  FE_PERIOD      = 61036;
  localparam int  ACQ_RESET_MIN  = 3 * ACQ_PERIOD;
  localparam int  FE_RESET_MIN   = 3 * FE_PERIOD;
  localparam int  PHASE_STEPS    = 122;
  localparam int  SETTLE_PERIODS = 16;

  logic        clk_acq = 1'b0;
  logic        clk_fe  = 1'b0;
  logic        rst_acq_n = 1'b1;
  logic        rst_fe_n  = 1'b1;
  logic [1:0]  fe_i = '0;
  logic [1:0]  fe_q = '0;
  logic        fe_valid = 1'b0;

  logic        rst_acq_sync_n;
  logic        rst_fe_sync_n;
  logic        rst_fe_acq_sync_n;
  logic        out_valid;
  logic [3:0]  out_sample;
  logic [31:0] out_count;
  logic        out_follows;
  logic        out_flush;

  int          acq_offset;

  initial begin
    acq_offset = $urandom_range(ACQ_PERIOD - 1, 1);
    #(acq_offset);
    forever #(ACQ_PERIOD / 2) clk_acq = ~clk_acq;
  end

  always #(FE_PERIOD / 2) clk_fe = ~clk_fe;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  reset_sync u_reset_acq (
    .clk       (clk_acq),
    .rst_in_n  (rst_acq_n),
    .test_mode (1'b0),
    .rst_out_n (rst_acq_sync_n)
  );

  reset_sync u_reset_fe (
    .clk       (clk_fe),
    .rst_in_n  (rst_fe_n),
    .test_mode (1'b0),
    .rst_out_n (rst_fe_sync_n)
  );

  reset_sync u_reset_fe_acq (
    .clk       (clk_acq),
    .rst_in_n  (rst_fe_n),
    .test_mode (1'b0),
    .rst_out_n (rst_fe_acq_sync_n)
  );

  sample_fifo u_dut (
    .clk_fe      (clk_fe),
    .rst_fe_n    (rst_fe_sync_n),
    .fe_i        (fe_i),
    .fe_q        (fe_q),
    .fe_valid    (fe_valid),
    .clk_acq     (clk_acq),
    .rst_acq_n    (rst_acq_sync_n),
    .rst_fe_acq_n (rst_fe_acq_sync_n),
    .out_valid   (out_valid),
    .out_sample  (out_sample),
    .out_count   (out_count),
    .out_follows (out_follows),
    .out_flush   (out_flush)
  );

  // --------------------------------------------------------------------------
  // Reference of the samples taken
  // --------------------------------------------------------------------------
  logic [3:0]  taken_sample [longint];
  longint      taken_time   [longint];
  bit          taken_popped [longint];
  logic [3:0]  earlier_sample [longint];
  longint      bench_count;
  int          valid_percent = 100;
  int          current_kind;
  int          current_step;

  longint      last_reset_assert;
  longint      last_reset_release;
  bit          reset_active;
  bit          have_previous;
  longint      previous_count;
  bit          flush_seen;
  bit          first_pop_pending;
  int          errors;
  longint      pops;
  longint      fills;
  longint      late_pops;

  always @(negedge clk_fe) begin
    fe_valid <= ($urandom_range(99, 0) < valid_percent);
    fe_i     <= 2'($urandom);
    fe_q     <= 2'($urandom);
  end

  always @(negedge rst_fe_n) begin
    bench_count    = 0;
    earlier_sample = taken_sample;
    taken_sample.delete();
    taken_time.delete();
    taken_popped.delete();
  end

  always @(posedge clk_fe) begin
    if (rst_fe_n && fe_valid) begin
      taken_sample[bench_count] = {fe_i, fe_q};
      taken_time[bench_count]   = $time;
      taken_popped[bench_count] = 1'b0;
      bench_count = bench_count + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks at the read side
  // --------------------------------------------------------------------------
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR %0t (scenario %0d, phase %0d): %s", $time, current_kind, current_step, message);
    end
  endtask

  always @(posedge clk_acq) begin
    if (out_flush) begin
      flush_seen = 1'b1;
      if (!reset_active && ($time - last_reset_release) > 64'(SETTLE_PERIODS * FE_PERIOD)) begin
        fail("flush without a reset");
      end
    end

    if (out_valid && rst_acq_sync_n) begin
      longint count;
      count = longint'(out_count);
      pops  = pops + 1;

      // The read side learns of a front-end reset through its synchronizer, so
      // it may still deliver entries written before it for a few cycles.
      if (!flush_seen && ($time - last_reset_assert) <= 64'(4 * ACQ_PERIOD)) begin
        if (earlier_sample.exists(count) && earlier_sample[count] === out_sample) begin
          late_pops = late_pops + 1;
        end else if (!(taken_sample.exists(count) && taken_sample[count] === out_sample)) begin
          fail($sformatf("count %0d delivered after a reset was never taken", count));
        end
      end else if (!taken_sample.exists(count)) begin
        fail($sformatf("count %0d was never taken in this front-end epoch", count));
      end else begin
        if (taken_sample[count] !== out_sample) begin
          fail($sformatf("count %0d carries %h, taken as %h", count, out_sample, taken_sample[count]));
        end
        if (taken_time[count] <= last_reset_assert) begin
          fail($sformatf("count %0d was taken before the last reset", count));
        end
        if (taken_popped[count]) begin
          fail($sformatf("count %0d delivered twice", count));
        end
        taken_popped[count] = 1'b1;

        if (first_pop_pending) begin
          first_pop_pending = 1'b0;
          fills = fills + 1;
        end
      end

      if (have_previous && !flush_seen && count != previous_count + 1) begin
        fail($sformatf("count %0d follows %0d without a reset", count, previous_count));
      end
      if (have_previous && !flush_seen && !out_follows) begin
        fail($sformatf("count %0d not marked as following %0d", count, previous_count));
      end
      if (have_previous && out_follows && count != previous_count + 1) begin
        fail($sformatf("count %0d marked as following %0d", count, previous_count));
      end

      have_previous  = 1'b1;
      previous_count = count;
      flush_seen     = 1'b0;
    end
  end

  // samples taken after the handshake and well before a reset must arrive
  task automatic check_delivered(input longint deadline);
    longint settled;
    settled = last_reset_release + 64'(SETTLE_PERIODS * FE_PERIOD);
    foreach (taken_time[count]) begin
      if (taken_time[count] > settled && taken_time[count] < deadline && !taken_popped[count]) begin
        fail($sformatf("count %0d taken at %0t was lost", count, taken_time[count]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset scenarios
  // --------------------------------------------------------------------------
  task automatic pulse_acq(input int length);
    rst_acq_n = 1'b0;
    #(length);
    rst_acq_n = 1'b1;
  endtask

  task automatic pulse_fe(input int length);
    rst_fe_n = 1'b0;
    #(length);
    rst_fe_n = 1'b1;
  endtask

  task automatic scenario(input int kind, input int phase_step);
    int     separation;
    longint assert_time;

    current_kind = kind;
    current_step = phase_step;

    // align to a front-end edge, then step across its period
    @(posedge clk_fe);
    #(phase_step * (FE_PERIOD / PHASE_STEPS) + $urandom_range(400, 1));

    check_delivered($time - 3 * FE_PERIOD);
    assert_time       = $time;
    last_reset_assert = assert_time;
    reset_active      = 1'b1;

    case (kind)
      0: pulse_acq(ACQ_RESET_MIN);
      1: pulse_fe(FE_RESET_MIN);
      2: begin
        fork
          pulse_acq(ACQ_RESET_MIN);
          pulse_fe(FE_RESET_MIN);
        join
      end
      3: begin
        separation = $urandom_range(4 * FE_PERIOD, 1);
        fork
          pulse_acq(ACQ_RESET_MIN);
          begin
            #(separation);
            last_reset_assert = $time;
            pulse_fe(FE_RESET_MIN);
          end
        join
      end
      default: begin
        separation = $urandom_range(4 * FE_PERIOD, 1);
        fork
          pulse_fe(FE_RESET_MIN);
          begin
            #(separation);
            last_reset_assert = $time;
            pulse_acq(ACQ_RESET_MIN);
          end
        join
      end
    endcase

    last_reset_release = $time;
    reset_active       = 1'b0;
    first_pop_pending  = 1'b1;
    have_previous      = 1'b0;

    // traffic until the next reset
    repeat ($urandom_range(70, 30)) @(posedge clk_fe);
    if (first_pop_pending && valid_percent > 0) begin
      fail("no sample delivered after a reset");
    end
  endtask

  initial begin
    errors            = 0;
    pops              = 0;
    fills             = 0;
    late_pops         = 0;
    bench_count       = 0;
    last_reset_assert = 0;
    reset_active      = 1'b1;
    first_pop_pending = 1'b1;

    #1;
    rst_fe_n  = 1'b0;
    rst_acq_n = 1'b0;
    #(FE_RESET_MIN + 1234);
    rst_fe_n  = 1'b1;
    rst_acq_n = 1'b1;
    last_reset_release = $time;
    reset_active       = 1'b0;
    repeat (40) @(posedge clk_fe);

    for (int kind = 0; kind < 5; kind++) begin
      for (int step = 0; step < PHASE_STEPS; step++) begin
        valid_percent = (step % 3 == 0) ? 60 : 100;
        scenario(kind, step);
      end
    end

    for (int round = 0; round < 400; round++) begin
      valid_percent = (round % 2 == 0) ? 100 : 85;
      scenario($urandom_range(4, 0), $urandom_range(PHASE_STEPS - 1, 0));
    end

    repeat (10) @(posedge clk_fe);
    check_delivered($time - 3 * FE_PERIOD);

    $display("sample_fifo_tb: %0d samples delivered, %0d restarts checked, %0d delivered just after a reset, %0d errors",
             pops, fills, late_pops, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
