// ============================================================================
// macro_sites.sv : stuck read data bits and BIST enable guard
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
module macro_guard (
  input logic clk,
  input logic bist_en,
  input logic access
);

  logic [2:0] enable_history;
  logic [2:0] access_history;
  logic [2:0] reset_history;
  logic [3:0] window_access;
  logic [3:0] window_reset;

  always @(posedge clk) begin
    window_access = {access_history, access};
    window_reset  = {reset_history, acq_engine_tb.rst_acq_n === 1'b1};
    if (window_reset == 4'b1111 && !$isunknown({enable_history[1:0], window_access}) &&
        enable_history[1] != enable_history[0] && window_access != 4'b0000) begin
      acq_engine_tb.fail($sformatf("%m: access %b around a change of BIST_EN", window_access));
    end
    enable_history <= {enable_history[1:0], bist_en};
    access_history <= {access_history[1:0], access};
    reset_history  <= {reset_history[1:0], acq_engine_tb.rst_acq_n === 1'b1};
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

  int site;

  macro_guard u_guard (
    .clk     (RM_IHPSG13_2P_512x32_c2_bm_bist.A_CLK),
    .bist_en (RM_IHPSG13_2P_512x32_c2_bm_bist.A_BIST_EN),
    .access  (RM_IHPSG13_2P_512x32_c2_bm_bist.A_MEN | RM_IHPSG13_2P_512x32_c2_bm_bist.A_BIST_MEN | RM_IHPSG13_2P_512x32_c2_bm_bist.B_MEN | RM_IHPSG13_2P_512x32_c2_bm_bist.B_BIST_MEN)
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
