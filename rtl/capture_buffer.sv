// ============================================================================
// capture_buffer.sv : two-capture sample store in CAP0 to CAP3
// ============================================================================
module capture_buffer
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // samples from the FIFO
  input  logic        sample_valid,
  input  logic [3:0]  sample,
  input  logic [31:0] sample_count,
  input  logic        sample_follows,
  input  logic        sample_flush,

  // control
  input  logic        capture_enable,
  input  logic        bist_hold,
  input  logic        take,
  input  logic        release_busy,
  output logic        ready_present,
  output logic [1:0]  buffer0_state,
  output logic [1:0]  buffer1_state,
  output logic [31:0] last_count,
  output logic [31:0] dropped_count,
  output logic [31:0] ready_start,
  output logic [31:0] busy_start,

  // searched capture, data in the third cycle
  input  logic        cap_rd_en,
  input  logic [9:0]  cap_rd_addr,
  output logic [31:0] cap_rd_data,

  // memory BIST bus
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic        bist_port,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  localparam logic [12:0] LAST_POSITION = 13'd8191;

  // ==========================================================================
  // Buffer states and capture writer
  // ==========================================================================
  logic [1:0][1:0]  state;
  logic [1:0][1:0]  state_next;
  logic [1:0][31:0] start;
  logic [1:0][31:0] start_next;
  logic        busy_index;
  logic        busy_index_next;
  logic        fill_index;
  logic        fill_index_next;
  logic [12:0] position;
  logic [12:0] store_position;
  logic [27:0] pack;
  logic        last_valid;
  logic        follows;
  logic        accept;
  logic        store;
  logic        drop;
  logic        word_write;

  assign follows = last_valid & sample_follows;
  assign accept  = sample_valid & capture_enable & ~sample_flush & ~bist_hold;

  always_comb begin
    state_next      = state;
    start_next      = start;
    busy_index_next = busy_index;
    fill_index_next = fill_index;
    store_position  = position;
    store           = 1'b0;
    drop            = sample_valid & bist_hold;

    // end of a run
    if (release_busy && state[busy_index] == BUF_BUSY) begin
      state_next[busy_index] = BUF_EMPTY;
    end

    // start of a run
    if (take && state[0] == BUF_READY) begin
      state_next[0]   = BUF_BUSY;
      busy_index_next = 1'b0;
    end else if (take && state[1] == BUF_READY) begin
      state_next[1]   = BUF_BUSY;
      busy_index_next = 1'b1;
    end

    // discards
    if (bist_hold) begin
      state_next[0] = BUF_EMPTY;
      state_next[1] = BUF_EMPTY;
    end else if (!capture_enable || sample_flush) begin
      if (state_next[fill_index] == BUF_FILLING) begin
        state_next[fill_index] = BUF_EMPTY;
      end
    end

    // buffer for this sample
    if (accept) begin
      if (state_next[fill_index] == BUF_FILLING) begin
        store = 1'b1;
        if (!follows) begin
          store_position         = '0;
          start_next[fill_index] = sample_count;
        end
      end else if (state_next[0] == BUF_EMPTY) begin
        store           = 1'b1;
        fill_index_next = 1'b0;
        state_next[0]   = BUF_FILLING;
        store_position  = '0;
        start_next[0]   = sample_count;
      end else if (state_next[1] == BUF_EMPTY) begin
        store           = 1'b1;
        fill_index_next = 1'b1;
        state_next[1]   = BUF_FILLING;
        store_position  = '0;
        start_next[1]   = sample_count;
      end else begin
        drop = 1'b1;
      end
    end

    // full capture
    if (store && store_position == LAST_POSITION) begin
      state_next[fill_index_next] = BUF_READY;
      if (state_next[~fill_index_next] == BUF_READY) begin
        state_next[~fill_index_next] = BUF_EMPTY;
      end
    end
  end

  assign word_write = store & (store_position[2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0]      <= BUF_EMPTY;
      state[1]      <= BUF_EMPTY;
      start[0]      <= '0;
      start[1]      <= '0;
      busy_index    <= 1'b0;
      fill_index    <= 1'b0;
      position      <= '0;
      pack          <= '0;
      last_count    <= '0;
      last_valid    <= 1'b0;
    end else begin
      state      <= state_next;
      start      <= start_next;
      busy_index <= busy_index_next;
      fill_index <= fill_index_next;

      if (store) begin
        position <= store_position + 13'd1;
      end

      for (int slot = 0; slot < 7; slot++) begin
        if (store && store_position[2:0] == 3'(slot)) begin
          pack[4 * slot +: 4] <= sample;
        end
      end

      if (sample_valid) begin
        last_count <= sample_count;
        last_valid <= 1'b1;
      end else if (sample_flush) begin
        last_valid <= 1'b0;
      end
    end
  end

  event_counter u_drop_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .increment (drop),
    .count     (dropped_count)
  );

  assign buffer0_state = state[0];
  assign buffer1_state = state[1];
  assign ready_present = (state[0] == BUF_READY) | (state[1] == BUF_READY);
  assign ready_start   = (state[1] == BUF_READY) ? start[1] : ((state[0] == BUF_READY) ? start[0] : '0);
  assign busy_start    = start[busy_index];

  // ==========================================================================
  // Macro pins
  // ==========================================================================
  // Capture b lives in CAP(2b) for words 0 to 511 and CAP(2b+1) for words
  // 512 to 1,023. The writer and the reader never share a macro.
  logic [3:0]  pin_enable;
  logic [3:0]  pin_write;
  logic [8:0]  pin_address [4];
  logic [31:0] pin_write_data;
  logic [1:0]  write_macro;
  logic [1:0]  read_macro;

  assign write_macro = {fill_index_next, store_position[12]};
  assign read_macro  = {busy_index, cap_rd_addr[9]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable     <= '0;
      pin_write      <= '0;
      pin_address    <= '{default: '0};
      pin_write_data <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (word_write && !bist_hold && write_macro == 2'(m)) begin
          pin_enable[m]  <= 1'b1;
          pin_write[m]   <= 1'b1;
          pin_address[m] <= store_position[11:3];
        end else if (cap_rd_en && !bist_hold && read_macro == 2'(m)) begin
          pin_enable[m]  <= 1'b1;
          pin_write[m]   <= 1'b0;
          pin_address[m] <= cap_rd_addr[8:0];
        end else begin
          pin_enable[m]  <= 1'b0;
          pin_write[m]   <= 1'b0;
        end
      end

      if (word_write) begin
        pin_write_data <= {sample, pack};
      end
    end
  end

  // ==========================================================================
  // BIST pins
  // ==========================================================================
  logic       bist_en_pin;
  logic       bist_men_pin;
  logic       bist_wen_pin;
  logic       bist_ren_pin;
  logic [8:0] bist_addr_pin;
  logic       bist_data_pin;
  logic       bist_check_pin;
  logic       bist_expect_pin;
  logic       bist_clear_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_pin     <= 1'b0;
      bist_men_pin    <= 1'b0;
      bist_wen_pin    <= 1'b0;
      bist_ren_pin    <= 1'b0;
      bist_addr_pin   <= '0;
      bist_data_pin   <= 1'b0;
      bist_check_pin  <= 1'b0;
      bist_expect_pin <= 1'b0;
      bist_clear_pin  <= 1'b0;
    end else begin
      bist_en_pin     <= bist_en;
      bist_men_pin    <= (bist_we | bist_re) & ~bist_port;
      bist_wen_pin    <= bist_we & ~bist_port;
      bist_ren_pin    <= bist_re & ~bist_port;
      bist_addr_pin   <= bist_addr;
      bist_data_pin   <= bist_data;
      bist_check_pin  <= bist_check & ~bist_port;
      bist_expect_pin <= bist_expect;
      bist_clear_pin  <= bist_clear;
    end
  end

  // ==========================================================================
  // Macros and read data
  // ==========================================================================
  logic [31:0] macro_data [4];
  logic [31:0] read_data  [4];
  logic        data_load;
  logic        data_clock;
  logic [2:0]  read_half;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_1p_512x32 u_cap (
      .clk       (clk),
      .en        (pin_enable[m]),
      .we        (pin_write[m]),
      .addr      (pin_address[m]),
      .wdata     (pin_write_data),
      .rdata     (macro_data[m]),
      .bist_en   (bist_en_pin),
      .bist_men  (bist_men_pin),
      .bist_wen  (bist_wen_pin),
      .bist_ren  (bist_ren_pin),
      .bist_addr (bist_addr_pin),
      .bist_din  ({32{bist_data_pin}})
    );

    mbist_compare #(.WIDTH(32)) u_compare (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (bist_clear_pin),
      .check      (bist_check_pin),
      .expect_bit (bist_expect_pin),
      .rdata_q    (read_data[m]),
      .fail       (bist_fail[m])
    );
  end

  // read data flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_load <= 1'b0;
      read_half <= '0;
    end else begin
      data_load <= (|(pin_enable & ~pin_write)) | bist_ren_pin;
      read_half <= {read_half[1:0], cap_rd_addr[9]};
    end
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (data_load),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    for (int m = 0; m < 4; m++) begin
      read_data[m] <= macro_data[m];
    end
  end

  assign cap_rd_data = read_data[{busy_index, read_half[2]}];

  // ==========================================================================
  // BIST guard check
  // ==========================================================================
  logic [4:0] bist_en_history;
  logic [2:0] access_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_history <= '0;
      access_history  <= '0;
    end else begin
      bist_en_history <= {bist_en_history[3:0], bist_en_pin};
      access_history  <= {access_history[1:0], (|pin_enable) | bist_men_pin};
      bist_guard : assert (!(access_history[2] && bist_en_history != 5'b00000 && bist_en_history != 5'b11111));
    end
  end

endmodule
