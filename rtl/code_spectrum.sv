// ============================================================================
// code_spectrum.sv : code spectrum load and product read
// ============================================================================
module code_spectrum #(
  parameter int NUM_BUTTERFLIES = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // product read, group in cycle -1, points in cycle 3
  input  logic                               read,
  input  logic [8:0]                         group,
  input  logic [1:0]                         slot,
  output logic [NUM_BUTTERFLIES-1:0][15:0]   code_real,
  output logic [NUM_BUTTERFLIES-1:0][15:0]   code_imag,

  // table load, one point a word
  input  logic                               load_en,
  input  logic [10:0]                        load_addr,
  input  logic [31:0]                        load_data,

  // BIST reads at the pins in this cycle
  input  logic [1:0]                         bist_read,

  // macro pins, CS0 and CS1
  output logic [1:0]                         mem_en,
  output logic [1:0]                         mem_we,
  output logic [1:0][8:0]                    mem_addr,
  output logic [63:0]                        mem_wdata,
  input  logic [1:0][63:0]                   mem_rdata,
  output logic [1:0][63:0]                   mem_rdata_q
);

  // ==========================================================================
  // Load pairing
  // ==========================================================================

  // Point p sits in CS(p[1]) at word p[10:2], half p[0]. The even point of
  // a pair waits here until its odd neighbour arrives, because the macros
  // are written a whole word at a time.
  logic [31:0] held_point;
  logic        pair_write;

  assign pair_write = load_en && load_addr[0];

  always_ff @(posedge clk) begin
    if (load_en && !load_addr[0]) begin
      held_point <= load_data;
    end
  end

  // ==========================================================================
  // Macro pins, cycle 0
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 2'b00;
      mem_we <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        mem_en[c] <= read || (pair_write && (load_addr[1] == 1'(c)));
        mem_we[c] <= pair_write && (load_addr[1] == 1'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      mem_addr[c] <= pair_write ? load_addr[10:2] : group;
    end
    if (pair_write) begin
      mem_wdata <= {load_data, held_point};
    end
  end

  // ==========================================================================
  // Read data, held for both halves of a word by the gated clock
  // ==========================================================================

  logic [1:0] read_pending;
  logic [1:0] slot_d0;
  logic [1:0] slot_d1;
  logic [1:0] slot_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
    end else begin
      read_pending <= (mem_en & ~mem_we) | bist_read;
    end
  end

  logic data_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (|read_pending),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    mem_rdata_q <= mem_rdata;
  end

  always_ff @(posedge clk) begin
    slot_d0 <= slot;
    slot_d1 <= slot_d0;
    slot_d2 <= slot_d1;
  end

  // ==========================================================================
  // Point select, cycle 2
  // ==========================================================================

  logic [NUM_BUTTERFLIES-1:0][63:0] word;
  logic [NUM_BUTTERFLIES-1:0][31:0] point;

  always_comb begin
    for (int b = 0; b < NUM_BUTTERFLIES; b++) begin
      word[b]  = (NUM_BUTTERFLIES == 2) ? mem_rdata_q[b] : mem_rdata_q[slot_d2[1]];
      point[b] = slot_d2[0] ? word[b][63:32] : word[b][31:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BUTTERFLIES; b++) begin
      code_real[b] <= point[b][31:16];
      code_imag[b] <= point[b][15:0];
    end
  end

endmodule
