// ============================================================================
// acq_engine.sv : FFT acquisition engine, top level
// ============================================================================
module acq_engine #(
  parameter int NUM_BUTTERFLIES = 2
) (
  // main clock and reset
  input  logic        clk_acq,
  input  logic        rst_acq_n,

  // command link
  input  logic [31:0] cmd_tdata,
  input  logic        cmd_tvalid,
  input  logic        cmd_tlast,
  output logic        cmd_tready,

  // response link
  output logic [31:0] rsp_tdata,
  output logic        rsp_tvalid,
  output logic        rsp_tlast,
  input  logic        rsp_tready,

  // front-end clock, reset and samples
  input  logic        clk_fe,
  input  logic        rst_fe_n,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  input  logic        fe_valid,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  import acq_pkg::*;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic rst_acq_sync_n;
  logic rst_fe_sync_n;
  logic rst_fe_acq_sync_n;

  reset_sync u_reset_acq (
    .clk       (clk_acq),
    .rst_in_n  (rst_acq_n),
    .test_mode (test_mode),
    .rst_out_n (rst_acq_sync_n)
  );

  reset_sync u_reset_fe (
    .clk       (clk_fe),
    .rst_in_n  (rst_fe_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fe_sync_n)
  );

  // the front-end reset as seen by the acquisition side of the sample FIFO
  reset_sync u_reset_fe_acq (
    .clk       (clk_acq),
    .rst_in_n  (rst_fe_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fe_acq_sync_n)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Signals
  // ==========================================================================
  // samples
  logic           sample_valid;
  logic [3:0]     sample;
  logic [31:0]    sample_count;
  logic           sample_follows;
  logic           sample_flush;

  // commands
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

  // responses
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

  // registers and status
  logic           capture_enable;
  logic [10:0]    exclusion;
  logic [10:0]    ifft_scale;
  logic [7:0]     threshold;
  logic           twiddle_valid;
  logic           code_valid;
  logic [1:0]     activity;
  logic [31:0]    error_count;

  // capture buffer
  logic           ready_present;
  logic [1:0]     buffer0_state;
  logic [1:0]     buffer1_state;
  logic [31:0]    last_count;
  logic [31:0]    dropped_count;
  logic [31:0]    ready_start;
  logic [31:0]    busy_start;
  logic           take;
  logic           release_busy;
  logic           cap_rd_en;
  logic [9:0]     cap_rd_addr;
  logic [31:0]    cap_rd_data;

  // search core
  logic           core_start;
  logic           core_monitor;
  logic [31:0]    core_freq_first;
  logic [31:0]    core_freq_step;
  logic [7:0]     core_num_bins;
  logic [2:0]     core_num_blocks;
  logic           core_busy;
  logic           core_done;
  logic           tw_wr_en;
  logic [7:0]     tw_wr_addr;
  logic [31:0]    tw_wr_data;
  logic           cs_wr_en;
  logic [10:0]    cs_wr_addr;
  logic [31:0]    cs_wr_data;
  logic           grid_rd_en;
  logic [10:0]    grid_rd_addr;
  logic           grid_rd_valid;
  logic [31:0]    grid_rd_data;
  logic [10:0]    res_delay;
  logic [7:0]     res_bin;
  logic [31:0]    res_peak;
  logic [31:0]    res_runner;
  logic [15:0]    res_ratio;
  logic           res_zero;
  logic           res_clipped;
  logic [31:0]    res_freq;
  logic [31:0]    mon_mean;
  logic [11:0]    mon_count;
  logic [3:0]     mon_entries;
  logic [87:0]    mon_bins;
  logic [255:0]   mon_powers;

  // memory BIST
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
  logic [11:0]    core_fail;

  // ==========================================================================
  // Sample path
  // ==========================================================================
  sample_fifo u_sample_fifo (
    .clk_fe       (clk_fe),
    .rst_fe_n     (rst_fe_sync_n),
    .fe_i         (fe_i),
    .fe_q         (fe_q),
    .fe_valid     (fe_valid),
    .clk_acq      (clk_acq),
    .rst_acq_n    (rst_acq_sync_n),
    .rst_fe_acq_n (rst_fe_acq_sync_n),
    .out_valid    (sample_valid),
    .out_sample   (sample),
    .out_count    (sample_count),
    .out_follows  (sample_follows),
    .out_flush    (sample_flush)
  );

  capture_buffer u_capture_buffer (
    .clk            (clk_acq),
    .rst_n          (rst_acq_sync_n),
    .scan_en        (scan_en),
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

  // ==========================================================================
  // Packet links and control
  // ==========================================================================
  packet_rx u_packet_rx (
    .clk            (clk_acq),
    .rst_n          (rst_acq_sync_n),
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
    .clk                (clk_acq),
    .rst_n              (rst_acq_sync_n),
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
    .clk                (clk_acq),
    .rst_n              (rst_acq_sync_n),
    .scan_en            (scan_en),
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
    .res_clipped        (res_clipped),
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

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  mbist u_mbist (
    .clk         (clk_acq),
    .rst_n       (rst_acq_sync_n),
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

  // ==========================================================================
  // Datapath
  // ==========================================================================
  search_core #(
    .NUM_BUTTERFLIES (NUM_BUTTERFLIES)
  ) u_search_core (
    .clk           (clk_acq),
    .rst_n         (rst_acq_sync_n),
    .scan_en       (scan_en),
    .start         (core_start),
    .monitor       (core_monitor),
    .freq_first    (core_freq_first),
    .freq_step     (core_freq_step),
    .num_bins      (core_num_bins),
    .num_blocks    (core_num_blocks),
    .exclusion     (exclusion),
    .ifft_scale    (ifft_scale),
    .threshold     (threshold),
    .busy          (core_busy),
    .done          (core_done),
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
    .res_clipped   (res_clipped),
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
    .bist_fail     (core_fail)
  );

endmodule
