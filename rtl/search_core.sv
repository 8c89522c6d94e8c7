// ============================================================================
// search_core.sv : transform, correlation and grid datapath
// ============================================================================
module search_core #(
  parameter int NUM_BUTTERFLIES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // run control, sampled with start while idle
  input  logic         start,
  input  logic         monitor,
  input  logic [31:0]  freq_first,
  input  logic [31:0]  freq_step,
  input  logic [7:0]   num_bins,
  input  logic [2:0]   num_blocks,
  input  logic [10:0]  exclusion,
  input  logic [10:0]  ifft_scale,
  input  logic [7:0]   threshold,
  output logic         busy,
  output logic         done,

  // capture read, data three cycles after cap_rd_en
  output logic         cap_rd_en,
  output logic [9:0]   cap_rd_addr,
  input  logic [31:0]  cap_rd_data,

  // table loads
  input  logic         tw_wr_en,
  input  logic [7:0]   tw_wr_addr,
  input  logic [31:0]  tw_wr_data,
  input  logic         cs_wr_en,
  input  logic [10:0]  cs_wr_addr,
  input  logic [31:0]  cs_wr_data,

  // grid readback while idle
  input  logic         grid_rd_en,
  input  logic [10:0]  grid_rd_addr,
  output logic         grid_rd_valid,
  output logic [31:0]  grid_rd_data,

  // search result, held from done until the next start
  output logic [10:0]  res_delay,
  output logic [7:0]   res_bin,
  output logic [31:0]  res_peak,
  output logic [31:0]  res_runner,
  output logic [15:0]  res_ratio,
  output logic         res_zero,
  output logic         res_clipped,
  output logic [31:0]  res_freq,

  // monitor result, held from done until the next start
  output logic [31:0]  mon_mean,
  output logic [11:0]  mon_count,
  output logic [3:0]   mon_entries,
  output logic [87:0]  mon_bins,
  output logic [255:0] mon_powers,

  // memory BIST bus, registered once here before the macros
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic         bist_port,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [11:0]  bist_fail
);

  localparam int NUM_PORTS = 2 * NUM_BUTTERFLIES;

  // ==========================================================================
  // BIST bus, registered once before the macros
  // ==========================================================================

  logic       bist_en_q;
  logic       bist_en_prev;
  logic       bist_we_q;
  logic       bist_re_q;
  logic       bist_port_q;
  logic [8:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_check_q;
  logic       bist_expect_q;
  logic       bist_clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q     <= 1'b0;
      bist_en_prev  <= 1'b0;
      bist_we_q     <= 1'b0;
      bist_re_q     <= 1'b0;
      bist_port_q   <= 1'b0;
      bist_addr_q   <= 9'd0;
      bist_data_q   <= 1'b0;
      bist_check_q  <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_clear_q  <= 1'b0;
    end else begin
      bist_en_q     <= bist_en;
      bist_en_prev  <= bist_en_q;
      bist_we_q     <= bist_we;
      bist_re_q     <= bist_re;
      bist_port_q   <= bist_port;
      bist_addr_q   <= bist_addr;
      bist_data_q   <= bist_data;
      bist_check_q  <= bist_check;
      bist_expect_q <= bist_expect;
      bist_clear_q  <= bist_clear;
    end
  end

  logic bist_a_men;
  logic bist_a_wen;
  logic bist_a_ren;
  logic bist_b_men;
  logic bist_b_wen;
  logic bist_b_ren;
  logic bist_tw_men;
  logic bist_tw_wen;
  logic bist_tw_ren;
  logic bist_a_check;
  logic bist_b_check;
  logic bist_tw_check;

  assign bist_a_wen    = bist_we_q && !bist_port_q;
  assign bist_a_ren    = bist_re_q && !bist_port_q;
  assign bist_a_men    = bist_a_wen || bist_a_ren;
  assign bist_b_wen    = bist_we_q && bist_port_q;
  assign bist_b_ren    = bist_re_q && bist_port_q;
  assign bist_b_men    = bist_b_wen || bist_b_ren;
  assign bist_tw_wen   = bist_a_wen && !bist_addr_q[8];
  assign bist_tw_ren   = bist_a_ren && !bist_addr_q[8];
  assign bist_tw_men   = bist_tw_wen || bist_tw_ren;
  assign bist_a_check  = bist_check_q && !bist_port_q;
  assign bist_b_check  = bist_check_q && bist_port_q;
  assign bist_tw_check = bist_a_check && !bist_addr_q[8];

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                              run_monitor;
  logic                              mode_load;
  logic                              mode_forward;
  logic                              mode_product;
  logic                              mode_inverse;
  logic                              mode_magnitude;
  logic                              scale_stage;
  logic                              first_block;
  logic [1:0]                        block;
  logic [31:0]                       freq;
  logic                              bin_start;
  logic                              peak_start;
  logic                              peak_last;
  logic [7:0]                        peak_bin;
  logic [31:0]                       peak_freq;
  logic                              monitor_start;
  logic                              peak_busy;
  logic                              peak_done;
  logic                              monitor_done;
  logic                              load_valid;
  logic [8:0]                        load_group;
  logic                              grid_valid;
  logic [8:0]                        grid_group;
  logic                              grid_second_half;
  logic [3:0]                        fft_rd_en;
  logic [3:0][8:0]                   fft_rd_addr;
  logic [NUM_PORTS-1:0][1:0]         rd_select;
  logic [NUM_BUTTERFLIES-1:0]        tw_valid;
  logic [NUM_BUTTERFLIES-1:0][9:0]   tw_k;
  logic                              cs_read;
  logic [8:0]                        cs_group;
  logic [1:0]                        cs_slot;
  logic [3:0]                        fft_wr_en;
  logic [3:0][8:0]                   fft_wr_addr;
  logic [3:0][1:0]                   wr_select;

  fft_sequencer #(
    .NUM_BUTTERFLIES (NUM_BUTTERFLIES)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .monitor        (monitor),
    .freq_first     (freq_first),
    .freq_step      (freq_step),
    .num_bins       (num_bins),
    .num_blocks     (num_blocks),
    .ifft_scale     (ifft_scale),
    .peak_busy      (peak_busy),
    .finish_done    (run_monitor ? monitor_done : peak_done),
    .busy           (busy),
    .done           (done),
    .run_monitor    (run_monitor),
    .mode_load      (mode_load),
    .mode_forward   (mode_forward),
    .mode_product   (mode_product),
    .mode_inverse   (mode_inverse),
    .mode_magnitude (mode_magnitude),
    .scale_stage    (scale_stage),
    .first_block    (first_block),
    .block          (block),
    .freq           (freq),
    .bin_start      (bin_start),
    .peak_start     (peak_start),
    .peak_last      (peak_last),
    .peak_bin       (peak_bin),
    .peak_freq      (peak_freq),
    .monitor_start  (monitor_start),
    .load_valid       (load_valid),
    .load_group       (load_group),
    .grid_valid       (grid_valid),
    .grid_group       (grid_group),
    .grid_second_half (grid_second_half),
    .fft_rd_en      (fft_rd_en),
    .fft_rd_addr    (fft_rd_addr),
    .rd_select      (rd_select),
    .tw_valid       (tw_valid),
    .tw_k           (tw_k),
    .cs_read        (cs_read),
    .cs_group       (cs_group),
    .cs_slot        (cs_slot),
    .fft_wr_en      (fft_wr_en),
    .fft_wr_addr    (fft_wr_addr),
    .wr_select      (wr_select)
  );

  // ==========================================================================
  // Carrier wipe
  // ==========================================================================

  logic [3:0][31:0] wiped;

  carrier_nco u_nco (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .active       (busy),
    .clear        (bin_start),
    .freq         (freq),
    .block        (block),
    .group_valid  (load_valid),
    .group        (load_group),
    .points       (wiped),
    .cap_rd_en    (cap_rd_en),
    .cap_rd_addr  (cap_rd_addr),
    .cap_rd_data  (cap_rd_data)
  );

  // ==========================================================================
  // FFT banks
  // ==========================================================================

  logic [3:0][31:0] fft_rd_data;
  logic [3:0][31:0] fft_rd_q;
  logic [3:0][31:0] fft_wr_data;
  logic [3:0][31:0] fft_b_data;
  logic [3:0][31:0] fft_b_q;
  logic             fft_read_pending;
  logic             fft_read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_read_pending <= 1'b0;
    end else begin
      fft_read_pending <= (|fft_rd_en) || bist_a_ren;
    end
  end

  clock_gate u_fft_read_gate (
    .clk     (clk),
    .enable  (fft_read_pending),
    .scan_en (scan_en),
    .gclk    (fft_read_clk)
  );

  // data flops at the pins of the banks
  always_ff @(posedge fft_read_clk) begin
    fft_rd_q <= fft_rd_data;
  end

  sram_2p_512x32 u_fft0 (
    .clk         (clk),
    .rd_en       (fft_rd_en[0]),
    .rd_addr     (fft_rd_addr[0]),
    .rd_data     (fft_rd_data[0]),
    .wr_en       (fft_wr_en[0]),
    .wr_addr     (fft_wr_addr[0]),
    .wr_data     (fft_wr_data[0]),
    .bist_en     (bist_en_q),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr_q),
    .bist_a_din  ({32{bist_data_q}}),
    .bist_a_dout (),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_addr_q),
    .bist_b_din  ({32{bist_data_q}}),
    .bist_b_dout (fft_b_data[0])
  );

  sram_2p_512x32 u_fft1 (
    .clk         (clk),
    .rd_en       (fft_rd_en[1]),
    .rd_addr     (fft_rd_addr[1]),
    .rd_data     (fft_rd_data[1]),
    .wr_en       (fft_wr_en[1]),
    .wr_addr     (fft_wr_addr[1]),
    .wr_data     (fft_wr_data[1]),
    .bist_en     (bist_en_q),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr_q),
    .bist_a_din  ({32{bist_data_q}}),
    .bist_a_dout (),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_addr_q),
    .bist_b_din  ({32{bist_data_q}}),
    .bist_b_dout (fft_b_data[1])
  );

  sram_2p_512x32 u_fft2 (
    .clk         (clk),
    .rd_en       (fft_rd_en[2]),
    .rd_addr     (fft_rd_addr[2]),
    .rd_data     (fft_rd_data[2]),
    .wr_en       (fft_wr_en[2]),
    .wr_addr     (fft_wr_addr[2]),
    .wr_data     (fft_wr_data[2]),
    .bist_en     (bist_en_q),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr_q),
    .bist_a_din  ({32{bist_data_q}}),
    .bist_a_dout (),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_addr_q),
    .bist_b_din  ({32{bist_data_q}}),
    .bist_b_dout (fft_b_data[2])
  );

  sram_2p_512x32 u_fft3 (
    .clk         (clk),
    .rd_en       (fft_rd_en[3]),
    .rd_addr     (fft_rd_addr[3]),
    .rd_data     (fft_rd_data[3]),
    .wr_en       (fft_wr_en[3]),
    .wr_addr     (fft_wr_addr[3]),
    .wr_data     (fft_wr_data[3]),
    .bist_en     (bist_en_q),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr_q),
    .bist_a_din  ({32{bist_data_q}}),
    .bist_a_dout (),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_addr_q),
    .bist_b_din  ({32{bist_data_q}}),
    .bist_b_dout (fft_b_data[3])
  );

  // ==========================================================================
  // Crossbars and butterflies
  // ==========================================================================

  logic [NUM_PORTS-1:0][31:0]         port_data;
  logic [NUM_PORTS-1:0][31:0]         results;
  logic [3:0][31:0]                   write_sources;
  logic [NUM_BUTTERFLIES-1:0][15:0]   twiddle_cos;
  logic [NUM_BUTTERFLIES-1:0][15:0]   twiddle_sin;
  logic [NUM_BUTTERFLIES-1:0]         twiddle_unit;
  logic [NUM_BUTTERFLIES-1:0][15:0]   code_real;
  logic [NUM_BUTTERFLIES-1:0][15:0]   code_imag;

  // a load writes the four wiped lanes, the other phases the butterfly ports
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      write_sources[r] = wiped[r];
      if (!mode_load && r < NUM_PORTS) begin
        write_sources[r] = results[r % NUM_PORTS];
      end
    end
  end

  bank_crossbar #(
    .NUM_BUTTERFLIES (NUM_BUTTERFLIES)
  ) u_crossbar (
    .clk         (clk),
    .scan_en     (scan_en),
    .active      (busy),
    .bank_data   (fft_rd_q),
    .rd_select   (rd_select),
    .port_data   (port_data),
    .source_data (write_sources),
    .wr_select   (wr_select),
    .wr_data     (fft_wr_data)
  );

  for (genvar b = 0; b < NUM_BUTTERFLIES; b++) begin : gen_butterfly
    butterfly u_butterfly (
      .clk            (clk),
      .scan_en        (scan_en),
      .active         (busy),
      .mode_forward   (mode_forward),
      .mode_product   (mode_product),
      .mode_inverse   (mode_inverse),
      .mode_magnitude (mode_magnitude),
      .scale_stage    (scale_stage),
      .point_a        (port_data[2*b]),
      .point_b        (port_data[2*b+1]),
      .twiddle_cos    (twiddle_cos[b]),
      .twiddle_sin    (twiddle_sin[b]),
      .twiddle_unit   (twiddle_unit[b]),
      .code_real      (code_real[b]),
      .code_imag      (code_imag[b]),
      .result_a       (results[2*b]),
      .result_b       (results[2*b+1])
    );
  end

  // ==========================================================================
  // Twiddle tables
  // ==========================================================================

  logic [NUM_BUTTERFLIES-1:0]         tw_en;
  logic [NUM_BUTTERFLIES-1:0]         tw_we;
  logic [NUM_BUTTERFLIES-1:0][7:0]    tw_addr;
  logic [NUM_BUTTERFLIES-1:0][31:0]   tw_wdata;
  logic [NUM_BUTTERFLIES-1:0][31:0]   tw_rdata;
  logic [NUM_BUTTERFLIES-1:0][31:0]   tw_rdata_q;
  logic [1:0]                         tw_fail;

  for (genvar b = 0; b < NUM_BUTTERFLIES; b++) begin : gen_twiddle
    twiddle_table u_twiddle (
      .clk          (clk),
      .rst_n        (rst_n),
      .mode_forward (mode_forward),
      .lookup       (tw_valid[b]),
      .k            (tw_k[b]),
      .twiddle_cos  (twiddle_cos[b]),
      .twiddle_sin  (twiddle_sin[b]),
      .twiddle_unit (twiddle_unit[b]),
      .load_en      (tw_wr_en),
      .load_addr    (tw_wr_addr),
      .load_data    (tw_wr_data),
      .mem_en       (tw_en[b]),
      .mem_we       (tw_we[b]),
      .mem_addr     (tw_addr[b]),
      .mem_wdata    (tw_wdata[b]),
      .mem_rdata    (tw_rdata[b]),
      .mem_rdata_q  (tw_rdata_q[b])
    );

    mbist_compare #(
      .WIDTH (32)
    ) u_tw_compare (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (bist_clear_q),
      .check      (bist_tw_check),
      .expect_bit (bist_expect_q),
      .rdata_q    (tw_rdata_q[b]),
      .fail       (tw_fail[b])
    );
  end

  sram_1p_256x32 u_tw0 (
    .clk       (clk),
    .en        (tw_en[0]),
    .we        (tw_we[0]),
    .addr      (tw_addr[0]),
    .wdata     (tw_wdata[0]),
    .rdata     (tw_rdata[0]),
    .bist_en   (bist_en_q),
    .bist_men  (bist_tw_men),
    .bist_wen  (bist_tw_wen),
    .bist_ren  (bist_tw_ren),
    .bist_addr (bist_addr_q[7:0]),
    .bist_din  ({32{bist_data_q}})
  );

  // one butterfly needs one copy of the table
  if (NUM_BUTTERFLIES == 2) begin : gen_second_table
    sram_1p_256x32 u_tw1 (
      .clk       (clk),
      .en        (tw_en[1]),
      .we        (tw_we[1]),
      .addr      (tw_addr[1]),
      .wdata     (tw_wdata[1]),
      .rdata     (tw_rdata[1]),
      .bist_en   (bist_en_q),
      .bist_men  (bist_tw_men),
      .bist_wen  (bist_tw_wen),
      .bist_ren  (bist_tw_ren),
      .bist_addr (bist_addr_q[7:0]),
      .bist_din  ({32{bist_data_q}})
    );
  end else begin : gen_one_table
    assign tw_fail[1] = 1'b0;
  end

  // ==========================================================================
  // Code spectrum
  // ==========================================================================

  logic [1:0]       cs_en;
  logic [1:0]       cs_we;
  logic [1:0][8:0]  cs_addr;
  logic [63:0]      cs_wdata;
  logic [1:0][63:0] cs_rdata;
  logic [1:0][63:0] cs_rdata_q;
  logic [1:0]       cs_fail;

  code_spectrum #(
    .NUM_BUTTERFLIES (NUM_BUTTERFLIES)
  ) u_code (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read        (cs_read),
    .group       (cs_group),
    .slot        (cs_slot),
    .code_real   (code_real),
    .code_imag   (code_imag),
    .load_en     (cs_wr_en),
    .load_addr   (cs_wr_addr),
    .load_data   (cs_wr_data),
    .bist_read   ({2{bist_a_ren}}),
    .mem_en      (cs_en),
    .mem_we      (cs_we),
    .mem_addr    (cs_addr),
    .mem_wdata   (cs_wdata),
    .mem_rdata   (cs_rdata),
    .mem_rdata_q (cs_rdata_q)
  );

  sram_1p_512x64 u_cs0 (
    .clk       (clk),
    .en        (cs_en[0]),
    .we        (cs_we[0]),
    .addr      (cs_addr[0]),
    .wdata     (cs_wdata),
    .rdata     (cs_rdata[0]),
    .bist_en   (bist_en_q),
    .bist_men  (bist_a_men),
    .bist_wen  (bist_a_wen),
    .bist_ren  (bist_a_ren),
    .bist_addr (bist_addr_q),
    .bist_din  ({64{bist_data_q}})
  );

  sram_1p_512x64 u_cs1 (
    .clk       (clk),
    .en        (cs_en[1]),
    .we        (cs_we[1]),
    .addr      (cs_addr[1]),
    .wdata     (cs_wdata),
    .rdata     (cs_rdata[1]),
    .bist_en   (bist_en_q),
    .bist_men  (bist_a_men),
    .bist_wen  (bist_a_wen),
    .bist_ren  (bist_a_ren),
    .bist_addr (bist_addr_q),
    .bist_din  ({64{bist_data_q}})
  );

  for (genvar c = 0; c < 2; c++) begin : gen_cs_compare
    mbist_compare #(
      .WIDTH (64)
    ) u_compare (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (bist_clear_q),
      .check      (bist_a_check),
      .expect_bit (bist_expect_q),
      .rdata_q    (cs_rdata_q[c]),
      .fail       (cs_fail[c])
    );
  end

  // ==========================================================================
  // Grid
  // ==========================================================================

  logic [3:0]       grid_rd_en_pin;
  logic [8:0]       grid_rd_addr_pin;
  logic [3:0][31:0] grid_rd_raw;
  logic [3:0][31:0] grid_data;
  logic [3:0]       grid_wr_en_pin;
  logic [8:0]       grid_wr_addr_pin;
  logic [3:0][31:0] grid_wr_data_pin;
  logic [3:0][31:0] grid_b_data;
  logic [3:0][31:0] grid_b_q;
  logic [3:0][31:0] magnitudes;
  logic [3:0]       scan_en_bank;
  logic [8:0]       scan_row;
  logic [3:0]       peak_read_en;
  logic [8:0]       peak_read_row;
  logic [3:0]       monitor_read_en;
  logic [8:0]       monitor_read_row;
  logic [3:0]       readback_en;

  // one butterfly delivers lanes 0 and 1, then 2 and 3
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      magnitudes[k] = results[k % NUM_PORTS];
    end
  end

  assign readback_en = grid_rd_en ? (4'b0001 << grid_rd_addr[1:0]) : 4'd0;

  always_comb begin
    scan_en_bank = peak_read_en | monitor_read_en | readback_en;
    scan_row     = grid_rd_addr[10:2];
    if (|peak_read_en) begin
      scan_row = peak_read_row;
    end else if (|monitor_read_en) begin
      scan_row = monitor_read_row;
    end
  end

  grid_accumulator #(
    .NUM_BUTTERFLIES (NUM_BUTTERFLIES)
  ) u_accumulator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .active         (busy),
    .run_start      (start),
    .mode_magnitude (mode_magnitude),
    .first_block    (first_block),
    .group_valid    (grid_valid),
    .group          (grid_group),
    .second_half    (grid_second_half),
    .magnitudes     (magnitudes),
    .scan_en_bank   (scan_en_bank),
    .scan_row       (scan_row),
    .grid_data      (grid_data),
    .rd_en          (grid_rd_en_pin),
    .rd_addr        (grid_rd_addr_pin),
    .rd_data        (grid_rd_raw),
    .bist_read      (bist_a_ren),
    .wr_en          (grid_wr_en_pin),
    .wr_addr        (grid_wr_addr_pin),
    .wr_data        (grid_wr_data_pin),
    .clipped        (res_clipped)
  );

  sram_2p_512x32 u_grid0 (
    .clk         (clk),
    .rd_en       (grid_rd_en_pin[0]),
    .rd_addr     (grid_rd_addr_pin),
    .rd_data     (grid_rd_raw[0]),
    .wr_en       (grid_wr_en_pin[0]),
    .wr_addr     (grid_wr_addr_pin),
    .wr_data     (grid_wr_data_pin[0]),
    .bist_en     (bist_en_q),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr_q),
    .bist_a_din  ({32{bist_data_q}}),
    .bist_a_dout (),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_addr_q),
    .bist_b_din  ({32{bist_data_q}}),
    .bist_b_dout (grid_b_data[0])
  );

  sram_2p_512x32 u_grid1 (
    .clk         (clk),
    .rd_en       (grid_rd_en_pin[1]),
    .rd_addr     (grid_rd_addr_pin),
    .rd_data     (grid_rd_raw[1]),
    .wr_en       (grid_wr_en_pin[1]),
    .wr_addr     (grid_wr_addr_pin),
    .wr_data     (grid_wr_data_pin[1]),
    .bist_en     (bist_en_q),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr_q),
    .bist_a_din  ({32{bist_data_q}}),
    .bist_a_dout (),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_addr_q),
    .bist_b_din  ({32{bist_data_q}}),
    .bist_b_dout (grid_b_data[1])
  );

  sram_2p_512x32 u_grid2 (
    .clk         (clk),
    .rd_en       (grid_rd_en_pin[2]),
    .rd_addr     (grid_rd_addr_pin),
    .rd_data     (grid_rd_raw[2]),
    .wr_en       (grid_wr_en_pin[2]),
    .wr_addr     (grid_wr_addr_pin),
    .wr_data     (grid_wr_data_pin[2]),
    .bist_en     (bist_en_q),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr_q),
    .bist_a_din  ({32{bist_data_q}}),
    .bist_a_dout (),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_addr_q),
    .bist_b_din  ({32{bist_data_q}}),
    .bist_b_dout (grid_b_data[2])
  );

  sram_2p_512x32 u_grid3 (
    .clk         (clk),
    .rd_en       (grid_rd_en_pin[3]),
    .rd_addr     (grid_rd_addr_pin),
    .rd_data     (grid_rd_raw[3]),
    .wr_en       (grid_wr_en_pin[3]),
    .wr_addr     (grid_wr_addr_pin),
    .wr_data     (grid_wr_data_pin[3]),
    .bist_en     (bist_en_q),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_addr_q),
    .bist_a_din  ({32{bist_data_q}}),
    .bist_a_dout (),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_addr_q),
    .bist_b_din  ({32{bist_data_q}}),
    .bist_b_dout (grid_b_data[3])
  );

  // ==========================================================================
  // Grid readback
  // ==========================================================================

  logic [2:0]      readback_d;
  logic [2:0][1:0] readback_lane_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_d    <= 3'd0;
      grid_rd_valid <= 1'b0;
    end else begin
      readback_d    <= {readback_d[1:0], grid_rd_en};
      grid_rd_valid <= readback_d[2];
    end
  end

  always_ff @(posedge clk) begin
    readback_lane_d <= {readback_lane_d[1:0], grid_rd_addr[1:0]};
    if (readback_d[2]) begin
      grid_rd_data <= grid_data[readback_lane_d[2]];
    end
  end

  // ==========================================================================
  // Peak finder and monitor
  // ==========================================================================

  // run settings sampled with start
  logic [10:0] exclusion_q;
  logic [7:0]  threshold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exclusion_q <= 11'd0;
      threshold_q <= 8'd0;
    end else if (start && !busy) begin
      exclusion_q <= exclusion;
      threshold_q <= threshold;
    end
  end

  peak_finder u_peak (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .active     (busy),
    .run_start  (start),
    .start      (peak_start),
    .last_bin   (peak_last),
    .bin        (peak_bin),
    .freq       (peak_freq),
    .exclusion  (exclusion_q),
    .busy       (peak_busy),
    .done       (peak_done),
    .read_en    (peak_read_en),
    .read_row   (peak_read_row),
    .grid_data  (grid_data),
    .res_delay  (res_delay),
    .res_bin    (res_bin),
    .res_peak   (res_peak),
    .res_runner (res_runner),
    .res_ratio  (res_ratio),
    .res_zero   (res_zero),
    .res_freq   (res_freq)
  );

  interference_monitor u_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .active      (busy),
    .start       (monitor_start),
    .threshold   (threshold_q),
    .done        (monitor_done),
    .read_en     (monitor_read_en),
    .read_row    (monitor_read_row),
    .grid_data   (grid_data),
    .mon_mean    (mon_mean),
    .mon_count   (mon_count),
    .mon_entries (mon_entries),
    .mon_bins    (mon_bins),
    .mon_powers  (mon_powers)
  );

  // ==========================================================================
  // BIST comparators
  // ==========================================================================

  logic [3:0] fft_fail;
  logic [3:0] grid_fail;
  logic       b_read_pending;
  logic       b_read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_read_pending <= 1'b0;
    end else begin
      b_read_pending <= bist_b_ren;
    end
  end

  clock_gate u_b_read_gate (
    .clk     (clk),
    .enable  (b_read_pending),
    .scan_en (scan_en),
    .gclk    (b_read_clk)
  );

  // port B outputs are read only by BIST
  always_ff @(posedge b_read_clk) begin
    fft_b_q  <= fft_b_data;
    grid_b_q <= grid_b_data;
  end

  for (genvar k = 0; k < 4; k++) begin : gen_bank_compare
    logic [3:0] port_fail;

    mbist_compare #(
      .WIDTH (32)
    ) u_fft_a_compare (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (bist_clear_q),
      .check      (bist_a_check),
      .expect_bit (bist_expect_q),
      .rdata_q    (fft_rd_q[k]),
      .fail       (port_fail[0])
    );

    mbist_compare #(
      .WIDTH (32)
    ) u_fft_b_compare (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (bist_clear_q),
      .check      (bist_b_check),
      .expect_bit (bist_expect_q),
      .rdata_q    (fft_b_q[k]),
      .fail       (port_fail[1])
    );

    mbist_compare #(
      .WIDTH (32)
    ) u_grid_a_compare (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (bist_clear_q),
      .check      (bist_a_check),
      .expect_bit (bist_expect_q),
      .rdata_q    (grid_data[k]),
      .fail       (port_fail[2])
    );

    mbist_compare #(
      .WIDTH (32)
    ) u_grid_b_compare (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (bist_clear_q),
      .check      (bist_b_check),
      .expect_bit (bist_expect_q),
      .rdata_q    (grid_b_q[k]),
      .fail       (port_fail[3])
    );

    assign fft_fail[k]  = port_fail[0] || port_fail[1];
    assign grid_fail[k] = port_fail[2] || port_fail[3];
  end

  assign bist_fail = {grid_fail, cs_fail, tw_fail, fft_fail};

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic functional_access;

  assign functional_access = (|fft_rd_en) || (|fft_wr_en) || (|grid_rd_en_pin) || (|grid_wr_en_pin)
                          || (|tw_en) || (|cs_en);

  // a two-port bank never reads and writes one address in one cycle, and no
  // functional access is made next to a change of the BIST enable
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        assert (!(fft_rd_en[k] && fft_wr_en[k] && (fft_rd_addr[k] == fft_wr_addr[k])));
        assert (!(grid_rd_en_pin[k] && grid_wr_en_pin[k] && (grid_rd_addr_pin == grid_wr_addr_pin)));
      end
      assert (!(functional_access && (bist_en != bist_en_q)));
      assert (!(functional_access && (bist_en_q != bist_en_prev)));
    end
  end

endmodule
