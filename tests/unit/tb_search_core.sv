// ============================================================================
// tb_search_core.sv : unit testbench of the search core
// ============================================================================
`timescale 1ns/1ps

module tb_search_core #(
  parameter int NUM_BUTTERFLIES = 2
);

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         monitor = 1'b0;
  logic [31:0]  freq_first = '0;
  logic [31:0]  freq_step = '0;
  logic [7:0]   num_bins = '0;
  logic [2:0]   num_blocks = '0;
  logic [10:0]  exclusion = '0;
  logic [10:0]  ifft_scale = '0;
  logic [7:0]   threshold = '0;
  logic         busy;
  logic         done;
  logic         cap_rd_en;
  logic [9:0]   cap_rd_addr;
  logic [31:0]  cap_rd_data;
  logic         tw_wr_en = 1'b0;
  logic [7:0]   tw_wr_addr = '0;
  logic [31:0]  tw_wr_data = '0;
  logic         cs_wr_en = 1'b0;
  logic [10:0]  cs_wr_addr = '0;
  logic [31:0]  cs_wr_data = '0;
  logic         grid_rd_en = 1'b0;
  logic [10:0]  grid_rd_addr = '0;
  logic         grid_rd_valid;
  logic [31:0]  grid_rd_data;
  logic [10:0]  res_delay;
  logic [7:0]   res_bin;
  logic [31:0]  res_peak;
  logic [31:0]  res_runner;
  logic [15:0]  res_ratio;
  logic         res_zero;
  logic [31:0]  res_freq;
  logic [31:0]  mon_mean;
  logic [11:0]  mon_count;
  logic [3:0]   mon_entries;
  logic [87:0]  mon_bins;
  logic [255:0] mon_powers;
  logic         bist_en = 1'b0;
  logic         bist_we = 1'b0;
  logic         bist_re = 1'b0;
  logic         bist_port = 1'b0;
  logic [8:0]   bist_addr = '0;
  logic         bist_data = 1'b0;
  logic         bist_check = 1'b0;
  logic         bist_expect = 1'b0;
  logic         bist_clear = 1'b0;
  logic [11:0]  bist_fail;

  always #5 clk = ~clk;

  search_core #(
    .NUM_BUTTERFLIES (NUM_BUTTERFLIES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .monitor       (monitor),
    .freq_first    (freq_first),
    .freq_step     (freq_step),
    .num_bins      (num_bins),
    .num_blocks    (num_blocks),
    .exclusion     (exclusion),
    .ifft_scale    (ifft_scale),
    .threshold     (threshold),
    .busy          (busy),
    .done          (done),
    .cap_rd_en     (cap_rd_en),
    .cap_rd_addr   (cap_rd_addr),
    .cap_rd_data   (cap_rd_data),
    .tw_wr_en      (tw_wr_en),
    .tw_wr_addr    (tw_wr_addr),
    .tw_wr_data    (tw_wr_data),
    .cs_wr_en      (cs_wr_en),
    .cs_wr_addr    (cs_wr_addr),
    .cs_wr_data    (cs_wr_data),
    .grid_rd_en    (grid_rd_en),
    .grid_rd_addr  (grid_rd_addr),
    .grid_rd_valid (grid_rd_valid),
    .grid_rd_data  (grid_rd_data),
    .res_delay     (res_delay),
    .res_bin       (res_bin),
    .res_peak      (res_peak),
    .res_runner    (res_runner),
    .res_ratio     (res_ratio),
    .res_zero      (res_zero),
    .res_freq      (res_freq),
    .mon_mean      (mon_mean),
    .mon_count     (mon_count),
    .mon_entries   (mon_entries),
    .mon_bins      (mon_bins),
    .mon_powers    (mon_powers),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_port     (bist_port),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

  // ==========================================================================
  // Capture memory, data in the third cycle after the enable
  // ==========================================================================

  logic [31:0] capture [1024];
  logic [31:0] capture_d1;
  logic [31:0] capture_d2;

  always_ff @(posedge clk) begin
    capture_d1  <= cap_rd_en ? capture[cap_rd_addr] : 32'hDEAD_BEEF;
    capture_d2  <= capture_d1;
    cap_rd_data <= capture_d2;
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] twiddles [256];
  logic [31:0] code [2048];
  logic [31:0] settings [8];
  logic [31:0] expected_grid [2048];
  logic [31:0] expected_result [26];

  int errors = 0;

  task automatic check(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      $display("MISMATCH %s: got %0h, expected %0h", name, actual, expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic load_tables();
    for (int m = 0; m < 256; m++) begin
      tw_wr_en   <= 1'b1;
      tw_wr_addr <= 8'(m);
      tw_wr_data <= twiddles[m];
      @(posedge clk);
    end
    tw_wr_en <= 1'b0;
    for (int p = 0; p < 2048; p++) begin
      cs_wr_en   <= 1'b1;
      cs_wr_addr <= 11'(p);
      cs_wr_data <= code[p];
      @(posedge clk);
    end
    cs_wr_en <= 1'b0;
    @(posedge clk);
  endtask

  longint run_cycles;
  longint bin_cycles;
  longint last_bin_start;

  // cycles between bin starts of the sequencer
  always @(posedge clk) begin
    if (dut.u_sequencer.bin_start) begin
      if (last_bin_start != 0) begin
        bin_cycles = run_cycles - last_bin_start;
      end
      last_bin_start = run_cycles;
    end
    run_cycles++;
  end

  task automatic run_case();
    longint started;
    monitor    <= settings[0][0];
    freq_first <= settings[1];
    freq_step  <= settings[2];
    num_bins   <= settings[3][7:0];
    num_blocks <= settings[4][2:0];
    exclusion  <= settings[5][10:0];
    ifft_scale <= settings[6][10:0];
    threshold  <= settings[7][7:0];
    start      <= 1'b1;
    @(posedge clk);
    start   <= 1'b0;
    started = run_cycles;
    last_bin_start = 0;
    bin_cycles = 0;
    while (!done) begin
      @(posedge clk);
    end
    $display("run of %0d bins x %0d blocks took %0d cycles", settings[3], settings[4], run_cycles - started);
    if (bin_cycles != 0) begin
      $display("one bin took %0d cycles, %0d per block", bin_cycles, bin_cycles / longint'(settings[4]));
    end
  endtask

  task automatic check_results();
    if (settings[0][0]) begin
      check("mean", mon_mean, expected_result[7]);
      check("count", 32'(mon_count), expected_result[8]);
      check("entries", 32'(mon_entries), expected_result[9]);
      for (int e = 0; e < 8; e++) begin
        check($sformatf("flag bin %0d", e), 32'(mon_bins[11*e +: 11]), expected_result[10 + e]);
        check($sformatf("flag power %0d", e), mon_powers[32*e +: 32], expected_result[18 + e]);
      end
    end else begin
      check("delay", 32'(res_delay), expected_result[0]);
      check("bin", 32'(res_bin), expected_result[1]);
      check("peak", res_peak, expected_result[2]);
      check("runner", res_runner, expected_result[3]);
      check("ratio", 32'(res_ratio), expected_result[4]);
      check("zero", 32'(res_zero), expected_result[5]);
      check("freq", res_freq, expected_result[6]);
    end
  endtask

  task automatic check_grid();
    int received = 0;
    fork
      begin
        for (int d = 0; d < 2048; d++) begin
          grid_rd_en   <= 1'b1;
          grid_rd_addr <= 11'(d);
          @(posedge clk);
        end
        grid_rd_en <= 1'b0;
      end
      begin
        while (received < 2048) begin
          @(posedge clk);
          if (grid_rd_valid) begin
            check($sformatf("grid %0d", received), grid_rd_data, expected_grid[received]);
            received++;
          end
        end
      end
    join
  endtask

  // solid backgrounds through every port; every macro holds ones at the end,
  // so a read that expects zeros must fail at each macro of the port
  task automatic bist_pass(input logic port, input logic value, input logic read, input logic expect_value);
    for (int a = 0; a < 512; a++) begin
      bist_we     <= !read;
      bist_re     <= read;
      bist_port   <= port;
      bist_addr   <= 9'(a);
      bist_data   <= value;
      bist_check  <= read;
      bist_expect <= expect_value;
      @(posedge clk);
    end
    bist_we    <= 1'b0;
    bist_re    <= 1'b0;
    bist_check <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic run_bist();
    logic [11:0] all_macros;
    all_macros = (NUM_BUTTERFLIES == 2) ? 12'hFFF : 12'hFDF;
    repeat (2) @(posedge clk);
    bist_en <= 1'b1;
    repeat (3) @(posedge clk);
    for (int port = 0; port < 2; port++) begin
      for (int value = 0; value < 2; value++) begin
        bist_pass(1'(port), 1'(value), 1'b0, 1'b0);
        bist_pass(1'(port), 1'(value), 1'b1, 1'(value));
      end
    end
    check("BIST fail map", 32'(bist_fail), 32'h0);
    bist_pass(1'b0, 1'b0, 1'b1, 1'b0);
    check("BIST fail map, port A read against the wrong background", 32'(bist_fail), 32'(all_macros));
    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;
    repeat (3) @(posedge clk);
    bist_pass(1'b1, 1'b0, 1'b1, 1'b0);
    check("BIST fail map, port B read against the wrong background", 32'(bist_fail), 32'hF0F);
    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;
    repeat (3) @(posedge clk);
    check("BIST fail map after clear", 32'(bist_fail), 32'h0);
    bist_en <= 1'b0;
    repeat (3) @(posedge clk);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  string folder;

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    if ($value$plusargs("case=%s", folder)) begin
      $readmemh({folder, "/capture.hex"}, capture);
      $readmemh({folder, "/twiddle.hex"}, twiddles);
      $readmemh({folder, "/code.hex"}, code);
      $readmemh({folder, "/settings.hex"}, settings);
      $readmemh({folder, "/grid.hex"}, expected_grid);
      $readmemh({folder, "/result.hex"}, expected_result);
      load_tables();
      if ($test$plusargs("guard")) begin
        // a BIST enable change in mid-run must trip the guard assertion
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        repeat (100) @(posedge clk);
        bist_en <= 1'b1;
        repeat (3) @(posedge clk);
        $display("FAIL, the guard assertion did not fire");
        $finish;
      end
      run_case();
      check_results();
      check_grid();
    end

    if ($test$plusargs("bist")) begin
      run_bist();
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL on timeout");
    $finish;
  end

endmodule
