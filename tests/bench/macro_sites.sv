// ============================================================================
// macro_sites.sv : macro pin rules and stuck read data bits
// ============================================================================

// ----------------------------------------------------------------------------
// Fail map bit of a macro instance
// ----------------------------------------------------------------------------
// The sites are bound by macro type and find their macro by name, since a
// flattened netlist keeps the instance names only as escaped identifiers.
package macro_site_pkg;

  localparam int MACROS = 16;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // -1 for a name that matches no macro or more than one
  function automatic int map_bit(input string path);
    string names [MACROS];
    int    found;

    names = '{"g_macro[0]", "g_macro[1]", "g_macro[2]", "g_macro[3]",
              "u_fft0",     "u_fft1",     "u_fft2",     "u_fft3",
              "u_tw0",      "u_tw1",      "u_cs0",      "u_cs1",
              "u_grid0",    "u_grid1",    "u_grid2",    "u_grid3"};
    found = -1;
    for (int m = 0; m < MACROS; m++) begin
      if (contains(path, names[m])) begin
        if (found >= 0) return -1;
        found = m;
      end
    end
    return found;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// BIST enable guard
// ----------------------------------------------------------------------------
// The enables of a macro must stay low for two cycles on each side of a
// change of its BIST_EN pins. Windows that a reset of clk_acq touches are
// left out, since the reset abandons BIST at once.
//
// Every rule of this file is sampled on the falling edge of the macro
// clock, where the pins hold what the macro takes at the next rising edge,
// because a zero-delay netlist races at the rising edge. No rule is judged
// before a reset has been seen, since a netlist may start from a random
// state and the bench's first falling edge can come at time 0.
module macro_guard (
  input logic clk,
  input logic bist_en,
  input logic access
);

  bit         reset_seen = 1'b0;
  logic [2:0] enable_history;
  logic [2:0] access_history;
  logic [2:0] reset_history;
  logic [3:0] window_access;
  logic [3:0] window_reset;

  always @(negedge clk) begin
    if (acq_engine_tb.rst_acq_n !== 1'b1) reset_seen = 1'b1;
    window_access = {access_history, access};
    window_reset  = {reset_history, acq_engine_tb.rst_acq_n === 1'b1};
    if (reset_seen && window_reset == 4'b1111 && !$isunknown({enable_history[1:0], window_access}) &&
        enable_history[1] != enable_history[0] && window_access != 4'b0000) begin
      acq_engine_tb.fail($sformatf("%m: access %b around a change of BIST_EN", window_access));
    end
    enable_history <= {enable_history[1:0], bist_en};
    access_history <= {access_history[1:0], access};
    reset_history  <= {reset_history[1:0], acq_engine_tb.rst_acq_n === 1'b1};
  end

endmodule

// ----------------------------------------------------------------------------
// Enables and March C- of one port
// ----------------------------------------------------------------------------
// A read enable is high only with the memory enable and without the write
// enable, on the functional and BIST pins, and the BIST memory enable only
// while BIST_EN is high. Between a rise and a fall of BIST_EN the port
// takes exactly the March C- operations over its own words, in order.
module macro_port_check #(
  parameter int WORDS        = 512,
  parameter int ADDRESS_BITS = 9,
  parameter int WIDTH        = 32
) (
  input logic                    clk,
  input logic                    men,
  input logic                    wen,
  input logic                    ren,
  input logic                    bist_en,
  input logic                    bist_men,
  input logic                    bist_wen,
  input logic                    bist_ren,
  input logic [ADDRESS_BITS-1:0] bist_addr,
  input logic [WIDTH-1:0]        bist_din
);

  localparam int ELEMENTS = 6;

  string where;
  bit    reset_seen = 1'b0;
  bit    armed;
  int    element;
  int    index;
  bit    second;
  int    pending;
  logic  enable_last;

  initial begin
    where      = $sformatf("%m");
    armed      = 1'b0;
    pending    = 0;
  end

  // operation expected next: read or write, its value and word
  function automatic void expected(output bit read, output logic value, output int word);
    read  = element == ELEMENTS - 1 || (element != 0 && !second);
    value = 1'b0;
    if (element == 1 || element == 3) value = read ? 1'b0 : 1'b1;
    if (element == 2 || element == 4) value = read ? 1'b1 : 1'b0;
    word = (element == 3 || element == 4) ? WORDS - 1 - index : index;
  endfunction

  function automatic void advance();
    if (element == 0 || element == ELEMENTS - 1 || second) begin
      second = 1'b0;
      index++;
      if (index == WORDS) begin
        index = 0;
        element++;
      end
    end else begin
      second = 1'b1;
    end
  endfunction

  function automatic void follow();
    bit   read;
    logic value;
    int   word;
    bit   match;

    if (element >= ELEMENTS) begin
      acq_engine_tb.fail($sformatf("%s: BIST access after the last March C- operation (REN %b WEN %b word %0d)",
                                   where, bist_ren, bist_wen, bist_addr));
      armed = 1'b0;
      return;
    end
    expected(read, value, word);
    if (read) match = bist_ren === 1'b1 && bist_wen === 1'b0 && bist_addr === ADDRESS_BITS'(word);
    else match = bist_wen === 1'b1 && bist_ren === 1'b0 && bist_addr === ADDRESS_BITS'(word) &&
                 bist_din === {WIDTH{value}};
    if (!match) begin
      acq_engine_tb.fail($sformatf("%s: March C- element %0d expects %s%0d of word %0d, pins give REN %b WEN %b word %0d",
                                   where, element, read ? "r" : "w", value, word, bist_ren, bist_wen, bist_addr));
      armed = 1'b0;
      return;
    end
    advance();
  endfunction

  always @(negedge clk) begin
    if (acq_engine_tb.rst_acq_n !== 1'b1) begin
      reset_seen = 1'b1;
      armed      = 1'b0;
      pending    = 0;
    end else if (reset_seen) begin

      // read enables
      if (ren === 1'b1 && (men !== 1'b1 || wen !== 1'b0)) begin
        acq_engine_tb.fail($sformatf("%s: REN high with MEN %b and WEN %b", where, men, wen));
      end
      if (bist_ren === 1'b1 && (bist_men !== 1'b1 || bist_wen !== 1'b0)) begin
        acq_engine_tb.fail($sformatf("%s: BIST_REN high with BIST_MEN %b and BIST_WEN %b", where, bist_men, bist_wen));
      end
      if (bist_men === 1'b1 && bist_en !== 1'b1) begin
        acq_engine_tb.fail($sformatf("%s: BIST_MEN high with BIST_EN %b", where, bist_en));
      end

      // An unfinished March is judged a few cycles after BIST_EN falls, so
      // that a reset that cleared the pins a moment early is left out.
      if (pending > 0) begin
        pending--;
        if (pending == 0) begin
          acq_engine_tb.fail($sformatf("%s: BIST_EN fell in March C- element %0d at word %0d", where, element, index));
        end
      end

      // March C-
      if (bist_en === 1'b1 && enable_last === 1'b0) begin
        armed   = 1'b1;
        element = 0;
        index   = 0;
        second  = 1'b0;
      end
      if (bist_en === 1'b0 && enable_last === 1'b1 && armed) begin
        if (element < ELEMENTS) pending = 3;
        armed = 1'b0;
      end
      if (armed && bist_en === 1'b1 && bist_men === 1'b1) follow();
    end
    enable_last = bist_en;
  end

endmodule

// ----------------------------------------------------------------------------
// Grid reads of the magnitude phase
// ----------------------------------------------------------------------------
// A magnitude phase is a run of port B writes. The first block of a bin
// writes its rows without reading them, and every later block reads each
// row once before its write, so the phase holds as many reads as writes.
// Reads are counted from the loop limit of six cycles before the first
// write to the last write. The block count comes from the bench, which
// numbers each search or monitor run that it sends.
module grid_block_check (
  input logic clk,
  input logic read,
  input logic write
);

  localparam int LOOP_CYCLES  = 6;
  localparam int QUIET_CYCLES = 32;

  string                  where;
  bit                     reset_seen = 1'b0;
  bit                     in_phase;
  int                     run_seen;
  int                     run_abandoned;
  int                     blocks;
  int                     phase;
  int                     reads;
  int                     writes;
  int                     reads_to_write;
  int                     quiet;
  logic [LOOP_CYCLES-1:0] read_history;

  initial begin
    where         = $sformatf("%m");
    in_phase      = 1'b0;
    run_seen      = 0;
    run_abandoned = 0;
  end

  function automatic void judge();
    bit first;

    if (run_seen == run_abandoned || blocks < 1) return;
    first = phase % blocks == 0;
    if (first && reads_to_write != 0) begin
      acq_engine_tb.fail($sformatf("%s: %0d reads in block 0 of bin %0d of run %0d, which writes without reading",
                                   where, reads_to_write, phase / blocks, run_seen));
    end
    if (!first && reads_to_write != writes) begin
      acq_engine_tb.fail($sformatf("%s: %0d reads for %0d writes in block %0d of bin %0d of run %0d",
                                   where, reads_to_write, writes, phase % blocks, phase / blocks, run_seen));
    end
  endfunction

  always @(negedge clk) begin
    if (acq_engine_tb.rst_acq_n !== 1'b1) begin
      reset_seen    = 1'b1;
      in_phase      = 1'b0;
      run_abandoned = acq_engine_tb.grid_run;
      read_history  = '0;
    end else if (reset_seen) begin
      if (write === 1'b1) begin
        if (!in_phase) begin
          in_phase = 1'b1;
          reads    = $countones(read_history);
          writes   = 0;
          if (acq_engine_tb.grid_run != run_seen) begin
            run_seen = acq_engine_tb.grid_run;
            blocks   = acq_engine_tb.grid_blocks;
            phase    = 0;
          end
        end
        writes++;
        if (read === 1'b1) reads++;
        reads_to_write = reads;
        quiet          = 0;
      end else if (in_phase) begin
        if (read === 1'b1) reads++;
        quiet++;
        if (quiet == QUIET_CYCLES) begin
          judge();
          in_phase = 1'b0;
          phase++;
        end
      end
      read_history = {read_history[LOOP_CYCLES-2:0], read === 1'b1};
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Sites, one module a macro type
// ----------------------------------------------------------------------------
// The stuck bits are forced and released from initial blocks, because the
// four-state simulator can miss an input change of a level-sensitive block
// that releases.
module macro_site_1p_512x32;

  int site;

  macro_guard u_guard (
    .clk     (RM_IHPSG13_1P_512x32_c2_bm_bist.A_CLK),
    .bist_en (RM_IHPSG13_1P_512x32_c2_bm_bist.A_BIST_EN),
    .access  (RM_IHPSG13_1P_512x32_c2_bm_bist.A_MEN | RM_IHPSG13_1P_512x32_c2_bm_bist.A_BIST_MEN)
  );

  macro_port_check #(.WORDS(512), .ADDRESS_BITS(9), .WIDTH(32)) u_port_a (
    .clk       (RM_IHPSG13_1P_512x32_c2_bm_bist.A_CLK),
    .men       (RM_IHPSG13_1P_512x32_c2_bm_bist.A_MEN),
    .wen       (RM_IHPSG13_1P_512x32_c2_bm_bist.A_WEN),
    .ren       (RM_IHPSG13_1P_512x32_c2_bm_bist.A_REN),
    .bist_en   (RM_IHPSG13_1P_512x32_c2_bm_bist.A_BIST_EN),
    .bist_men  (RM_IHPSG13_1P_512x32_c2_bm_bist.A_BIST_MEN),
    .bist_wen  (RM_IHPSG13_1P_512x32_c2_bm_bist.A_BIST_WEN),
    .bist_ren  (RM_IHPSG13_1P_512x32_c2_bm_bist.A_BIST_REN),
    .bist_addr (RM_IHPSG13_1P_512x32_c2_bm_bist.A_BIST_ADDR),
    .bist_din  (RM_IHPSG13_1P_512x32_c2_bm_bist.A_BIST_DIN)
  );

  initial begin
    site = macro_site_pkg::map_bit($sformatf("%m"));
    if (site < 0) acq_engine_tb.stuck_strays++;
    else acq_engine_tb.stuck_sites[site]++;
  end

  for (genvar k = 0; k < 32; k++) begin : g_bit
    initial forever begin
      @(acq_engine_tb.stuck_update);
      if (acq_engine_tb.stuck_macro == site && acq_engine_tb.stuck_bit == k) begin
        force RM_IHPSG13_1P_512x32_c2_bm_bist.A_DOUT[k] = acq_engine_tb.stuck_value;
      end else begin
        release RM_IHPSG13_1P_512x32_c2_bm_bist.A_DOUT[k];
      end
    end
  end

endmodule

module macro_site_1p_256x32;

  int site;

  macro_guard u_guard (
    .clk     (RM_IHPSG13_1P_256x32_c2_bm_bist.A_CLK),
    .bist_en (RM_IHPSG13_1P_256x32_c2_bm_bist.A_BIST_EN),
    .access  (RM_IHPSG13_1P_256x32_c2_bm_bist.A_MEN | RM_IHPSG13_1P_256x32_c2_bm_bist.A_BIST_MEN)
  );

  macro_port_check #(.WORDS(256), .ADDRESS_BITS(8), .WIDTH(32)) u_port_a (
    .clk       (RM_IHPSG13_1P_256x32_c2_bm_bist.A_CLK),
    .men       (RM_IHPSG13_1P_256x32_c2_bm_bist.A_MEN),
    .wen       (RM_IHPSG13_1P_256x32_c2_bm_bist.A_WEN),
    .ren       (RM_IHPSG13_1P_256x32_c2_bm_bist.A_REN),
    .bist_en   (RM_IHPSG13_1P_256x32_c2_bm_bist.A_BIST_EN),
    .bist_men  (RM_IHPSG13_1P_256x32_c2_bm_bist.A_BIST_MEN),
    .bist_wen  (RM_IHPSG13_1P_256x32_c2_bm_bist.A_BIST_WEN),
    .bist_ren  (RM_IHPSG13_1P_256x32_c2_bm_bist.A_BIST_REN),
    .bist_addr (RM_IHPSG13_1P_256x32_c2_bm_bist.A_BIST_ADDR),
    .bist_din  (RM_IHPSG13_1P_256x32_c2_bm_bist.A_BIST_DIN)
  );

  initial begin
    site = macro_site_pkg::map_bit($sformatf("%m"));
    if (site < 0) acq_engine_tb.stuck_strays++;
    else acq_engine_tb.stuck_sites[site]++;
  end

  for (genvar k = 0; k < 32; k++) begin : g_bit
    initial forever begin
      @(acq_engine_tb.stuck_update);
      if (acq_engine_tb.stuck_macro == site && acq_engine_tb.stuck_bit == k) begin
        force RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[k] = acq_engine_tb.stuck_value;
      end else begin
        release RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[k];
      end
    end
  end

endmodule

module macro_site_1p_512x64;

  int site;

  macro_guard u_guard (
    .clk     (RM_IHPSG13_1P_512x64_c2_bm_bist.A_CLK),
    .bist_en (RM_IHPSG13_1P_512x64_c2_bm_bist.A_BIST_EN),
    .access  (RM_IHPSG13_1P_512x64_c2_bm_bist.A_MEN | RM_IHPSG13_1P_512x64_c2_bm_bist.A_BIST_MEN)
  );

  macro_port_check #(.WORDS(512), .ADDRESS_BITS(9), .WIDTH(64)) u_port_a (
    .clk       (RM_IHPSG13_1P_512x64_c2_bm_bist.A_CLK),
    .men       (RM_IHPSG13_1P_512x64_c2_bm_bist.A_MEN),
    .wen       (RM_IHPSG13_1P_512x64_c2_bm_bist.A_WEN),
    .ren       (RM_IHPSG13_1P_512x64_c2_bm_bist.A_REN),
    .bist_en   (RM_IHPSG13_1P_512x64_c2_bm_bist.A_BIST_EN),
    .bist_men  (RM_IHPSG13_1P_512x64_c2_bm_bist.A_BIST_MEN),
    .bist_wen  (RM_IHPSG13_1P_512x64_c2_bm_bist.A_BIST_WEN),
    .bist_ren  (RM_IHPSG13_1P_512x64_c2_bm_bist.A_BIST_REN),
    .bist_addr (RM_IHPSG13_1P_512x64_c2_bm_bist.A_BIST_ADDR),
    .bist_din  (RM_IHPSG13_1P_512x64_c2_bm_bist.A_BIST_DIN)
  );

  initial begin
    site = macro_site_pkg::map_bit($sformatf("%m"));
    if (site < 0) acq_engine_tb.stuck_strays++;
    else acq_engine_tb.stuck_sites[site]++;
  end

  for (genvar k = 0; k < 64; k++) begin : g_bit
    initial forever begin
      @(acq_engine_tb.stuck_update);
      if (acq_engine_tb.stuck_macro == site && acq_engine_tb.stuck_bit == k) begin
        force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[k] = acq_engine_tb.stuck_value;
      end else begin
        release RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[k];
      end
    end
  end

endmodule

// port A reads in function and in BIST, port B only in BIST
module macro_site_2p_512x32;

  int   site;
  logic grid_read;
  logic grid_write;

  macro_guard u_guard (
    .clk     (RM_IHPSG13_2P_512x32_c2_bm_bist.A_CLK),
    .bist_en (RM_IHPSG13_2P_512x32_c2_bm_bist.A_BIST_EN),
    .access  (RM_IHPSG13_2P_512x32_c2_bm_bist.A_MEN | RM_IHPSG13_2P_512x32_c2_bm_bist.A_BIST_MEN | RM_IHPSG13_2P_512x32_c2_bm_bist.B_MEN | RM_IHPSG13_2P_512x32_c2_bm_bist.B_BIST_MEN)
  );

  macro_port_check #(.WORDS(512), .ADDRESS_BITS(9), .WIDTH(32)) u_port_a (
    .clk       (RM_IHPSG13_2P_512x32_c2_bm_bist.A_CLK),
    .men       (RM_IHPSG13_2P_512x32_c2_bm_bist.A_MEN),
    .wen       (RM_IHPSG13_2P_512x32_c2_bm_bist.A_WEN),
    .ren       (RM_IHPSG13_2P_512x32_c2_bm_bist.A_REN),
    .bist_en   (RM_IHPSG13_2P_512x32_c2_bm_bist.A_BIST_EN),
    .bist_men  (RM_IHPSG13_2P_512x32_c2_bm_bist.A_BIST_MEN),
    .bist_wen  (RM_IHPSG13_2P_512x32_c2_bm_bist.A_BIST_WEN),
    .bist_ren  (RM_IHPSG13_2P_512x32_c2_bm_bist.A_BIST_REN),
    .bist_addr (RM_IHPSG13_2P_512x32_c2_bm_bist.A_BIST_ADDR),
    .bist_din  (RM_IHPSG13_2P_512x32_c2_bm_bist.A_BIST_DIN)
  );

  macro_port_check #(.WORDS(512), .ADDRESS_BITS(9), .WIDTH(32)) u_port_b (
    .clk       (RM_IHPSG13_2P_512x32_c2_bm_bist.B_CLK),
    .men       (RM_IHPSG13_2P_512x32_c2_bm_bist.B_MEN),
    .wen       (RM_IHPSG13_2P_512x32_c2_bm_bist.B_WEN),
    .ren       (RM_IHPSG13_2P_512x32_c2_bm_bist.B_REN),
    .bist_en   (RM_IHPSG13_2P_512x32_c2_bm_bist.B_BIST_EN),
    .bist_men  (RM_IHPSG13_2P_512x32_c2_bm_bist.B_BIST_MEN),
    .bist_wen  (RM_IHPSG13_2P_512x32_c2_bm_bist.B_BIST_WEN),
    .bist_ren  (RM_IHPSG13_2P_512x32_c2_bm_bist.B_BIST_REN),
    .bist_addr (RM_IHPSG13_2P_512x32_c2_bm_bist.B_BIST_ADDR),
    .bist_din  (RM_IHPSG13_2P_512x32_c2_bm_bist.B_BIST_DIN)
  );

  // GRID0 to GRID3 are bits 12 to 15 of the fail map
  assign grid_read  = site >= 12 && RM_IHPSG13_2P_512x32_c2_bm_bist.A_MEN === 1'b1;
  assign grid_write = site >= 12 && RM_IHPSG13_2P_512x32_c2_bm_bist.B_MEN === 1'b1 &&
                      RM_IHPSG13_2P_512x32_c2_bm_bist.B_WEN === 1'b1;

  grid_block_check u_grid (
    .clk   (RM_IHPSG13_2P_512x32_c2_bm_bist.A_CLK),
    .read  (grid_read),
    .write (grid_write)
  );

  initial begin
    site = macro_site_pkg::map_bit($sformatf("%m"));
    if (site < 0) acq_engine_tb.stuck_strays++;
    else acq_engine_tb.stuck_sites[site]++;
  end

  for (genvar k = 0; k < 32; k++) begin : g_bit
    initial forever begin
      @(acq_engine_tb.stuck_update);
      if (acq_engine_tb.stuck_macro == site && acq_engine_tb.stuck_port == 0 && acq_engine_tb.stuck_bit == k) begin
        force RM_IHPSG13_2P_512x32_c2_bm_bist.A_DOUT[k] = acq_engine_tb.stuck_value;
      end else begin
        release RM_IHPSG13_2P_512x32_c2_bm_bist.A_DOUT[k];
      end
    end

    initial forever begin
      @(acq_engine_tb.stuck_update);
      if (acq_engine_tb.stuck_macro == site && acq_engine_tb.stuck_port == 1 && acq_engine_tb.stuck_bit == k) begin
        force RM_IHPSG13_2P_512x32_c2_bm_bist.B_DOUT[k] = acq_engine_tb.stuck_value;
      end else begin
        release RM_IHPSG13_2P_512x32_c2_bm_bist.B_DOUT[k];
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist macro_site_1p_512x32 u_site ();
bind RM_IHPSG13_1P_256x32_c2_bm_bist macro_site_1p_256x32 u_site ();
bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_site_1p_512x64 u_site ();
bind RM_IHPSG13_2P_512x32_c2_bm_bist macro_site_2p_512x32 u_site ();
