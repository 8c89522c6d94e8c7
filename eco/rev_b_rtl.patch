diff --git a/design.json b/design.json
index 5a6651e..ab1c29b 100644
--- a/design.json
+++ b/design.json
@@ -1,33 +1,33 @@
 {
   "top": "acq_engine",
   "files": [
-    "rtl/acq_pkg.sv",
-    "rtl/clock_gate.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/reset_sync.sv",
-    "rtl/event_counter.sv",
-    "rtl/sram_1p_512x32.sv",
-    "rtl/sram_1p_256x32.sv",
-    "rtl/sram_1p_512x64.sv",
-    "rtl/sram_2p_512x32.sv",
-    "rtl/mbist_compare.sv",
-    "rtl/carrier_nco.sv",
-    "rtl/fft_sequencer.sv",
-    "rtl/bank_crossbar.sv",
-    "rtl/butterfly.sv",
-    "rtl/twiddle_table.sv",
-    "rtl/code_spectrum.sv",
-    "rtl/grid_accumulator.sv",
-    "rtl/peak_finder.sv",
-    "rtl/interference_monitor.sv",
-    "rtl/search_core.sv",
-    "rtl/sample_fifo.sv",
-    "rtl/capture_buffer.sv",
-    "rtl/packet_rx.sv",
-    "rtl/packet_tx.sv",
-    "rtl/control.sv",
-    "rtl/mbist.sv",
-    "rtl/acq_engine.sv"
+    "build/rev_b/src/rtl/acq_pkg.sv",
+    "build/rev_b/src/rtl/clock_gate.sv",
+    "build/rev_b/src/rtl/sync_2ff.sv",
+    "build/rev_b/src/rtl/reset_sync.sv",
+    "build/rev_b/src/rtl/event_counter.sv",
+    "build/rev_b/src/rtl/sram_1p_512x32.sv",
+    "build/rev_b/src/rtl/sram_1p_256x32.sv",
+    "build/rev_b/src/rtl/sram_1p_512x64.sv",
+    "build/rev_b/src/rtl/sram_2p_512x32.sv",
+    "build/rev_b/src/rtl/mbist_compare.sv",
+    "build/rev_b/src/rtl/carrier_nco.sv",
+    "build/rev_b/src/rtl/fft_sequencer.sv",
+    "build/rev_b/src/rtl/bank_crossbar.sv",
+    "build/rev_b/src/rtl/butterfly.sv",
+    "build/rev_b/src/rtl/twiddle_table.sv",
+    "build/rev_b/src/rtl/code_spectrum.sv",
+    "build/rev_b/src/rtl/grid_accumulator.sv",
+    "build/rev_b/src/rtl/peak_finder.sv",
+    "build/rev_b/src/rtl/interference_monitor.sv",
+    "build/rev_b/src/rtl/search_core.sv",
+    "build/rev_b/src/rtl/sample_fifo.sv",
+    "build/rev_b/src/rtl/capture_buffer.sv",
+    "build/rev_b/src/rtl/packet_rx.sv",
+    "build/rev_b/src/rtl/packet_tx.sv",
+    "build/rev_b/src/rtl/control.sv",
+    "build/rev_b/src/rtl/mbist.sv",
+    "build/rev_b/src/rtl/acq_engine.sv"
   ],
   "inc": [],
   "clocks": [
@@ -57,11 +57,11 @@
   "bench": {
     "top": "acq_engine_tb",
     "files": [
-      "tb/acq_engine_tb.sv"
+      "build/rev_b/src/tb/acq_engine_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/rev_b/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -80,7 +80,7 @@
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/acq_model.py",
+  "model": "build/rev_b/src/model/acq_model.py",
   "macros": [
     "RM_IHPSG13_1P_512x32_c2_bm_bist",
     "RM_IHPSG13_1P_256x32_c2_bm_bist",
diff --git a/rtl/acq_engine.sv b/rtl/acq_engine.sv
index 3978709..1457027 100644
--- a/rtl/acq_engine.sv
+++ b/rtl/acq_engine.sv
@@ -157,6 +157,7 @@ module acq_engine #(
   logic [31:0]    res_runner;
   logic [15:0]    res_ratio;
   logic           res_zero;
+  logic           res_clipped;
   logic [31:0]    res_freq;
   logic [31:0]    mon_mean;
   logic [11:0]    mon_count;
@@ -352,6 +353,7 @@ module acq_engine #(
     .res_runner         (res_runner),
     .res_ratio          (res_ratio),
     .res_zero           (res_zero),
+    .res_clipped        (res_clipped),
     .res_freq           (res_freq),
     .result_start_count (result_start_count),
     .result_cycles      (result_cycles),
@@ -431,6 +433,7 @@ module acq_engine #(
     .res_runner    (res_runner),
     .res_ratio     (res_ratio),
     .res_zero      (res_zero),
+    .res_clipped   (res_clipped),
     .res_freq      (res_freq),
     .mon_mean      (mon_mean),
     .mon_count     (mon_count),
diff --git a/rtl/acq_pkg.sv b/rtl/acq_pkg.sv
index 35fa0e9..71da6cb 100644
--- a/rtl/acq_pkg.sv
+++ b/rtl/acq_pkg.sv
@@ -95,7 +95,7 @@ package acq_pkg;
   // Block identity and register reset values
   // --------------------------------------------------------------------------
   localparam logic [15:0] BLOCK_ID      = 16'h5A01;
-  localparam logic [15:0] BLOCK_VERSION = 16'h0100;
+  localparam logic [15:0] BLOCK_VERSION = 16'h0101;
 
   localparam logic [10:0] EXCLUSION_RESET  = 11'd2;
   localparam logic [10:0] IFFT_SCALE_RESET = 11'h554;
diff --git a/rtl/grid_accumulator.sv b/rtl/grid_accumulator.sv
index 1d4abf1..90eb09e 100644
--- a/rtl/grid_accumulator.sv
+++ b/rtl/grid_accumulator.sv
@@ -8,6 +8,7 @@ module grid_accumulator #(
   input  logic             rst_n,
   input  logic             scan_en,
   input  logic             active,
+  input  logic             run_start,
 
   // magnitude groups: lanes in cycle 6, magnitudes in cycle 8
   input  logic             mode_magnitude,
@@ -29,7 +30,10 @@ module grid_accumulator #(
   input  logic             bist_read,
   output logic [3:0]       wr_en,
   output logic [8:0]       wr_addr,
-  output logic [3:0][31:0] wr_data
+  output logic [3:0][31:0] wr_data,
+
+  // a grid sum of this run was clipped
+  output logic             clipped
 );
 
   // ==========================================================================
@@ -156,4 +160,28 @@ module grid_accumulator #(
     end
   end
 
+  // ==========================================================================
+  // Clip flag
+  // ==========================================================================
+  // The carry is taken with lanes_d9, the lanes of the sum formed in this
+  // cycle, since wr_en is one cycle later and would miss group 0. The flag
+  // stays on the ungated clock so that a run start in a gated cycle clears it.
+  logic [3:0] clip_lanes;
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      clip_lanes[k] = total[k][32] & lanes_d9[k];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clipped <= 1'b0;
+    end else if (run_start) begin
+      clipped <= 1'b0;
+    end else if (|clip_lanes) begin
+      clipped <= 1'b1;
+    end
+  end
+
 endmodule
diff --git a/rtl/packet_tx.sv b/rtl/packet_tx.sv
index 1acd798..3779bfe 100644
--- a/rtl/packet_tx.sv
+++ b/rtl/packet_tx.sv
@@ -50,6 +50,7 @@ module packet_tx
   input  logic [31:0]    res_runner,
   input  logic [15:0]    res_ratio,
   input  logic           res_zero,
+  input  logic           res_clipped,
   input  logic [31:0]    res_freq,
   input  logic [31:0]    result_start_count,
   input  logic [31:0]    result_cycles,
@@ -250,7 +251,7 @@ module packet_tx
       5'd1:    search_word = {24'd0, res_bin};
       5'd2:    search_word = res_peak;
       5'd3:    search_word = res_runner;
-      5'd4:    search_word = {15'd0, res_zero, res_ratio};
+      5'd4:    search_word = {14'd0, res_clipped, res_zero, res_ratio};
       5'd5:    search_word = result_start_count;
       5'd6:    search_word = res_freq;
       default: search_word = result_cycles;
diff --git a/rtl/search_core.sv b/rtl/search_core.sv
index 52ff0e6..cb34248 100644
--- a/rtl/search_core.sv
+++ b/rtl/search_core.sv
@@ -47,6 +47,7 @@ module search_core #(
   output logic [31:0]  res_runner,
   output logic [15:0]  res_ratio,
   output logic         res_zero,
+  output logic         res_clipped,
   output logic [31:0]  res_freq,
 
   // monitor result, held from done until the next start
@@ -641,6 +642,7 @@ module search_core #(
     .rst_n          (rst_n),
     .scan_en        (scan_en),
     .active         (busy),
+    .run_start      (start),
     .mode_magnitude (mode_magnitude),
     .first_block    (first_block),
     .group_valid    (grid_valid),
@@ -656,7 +658,8 @@ module search_core #(
     .bist_read      (bist_a_ren),
     .wr_en          (grid_wr_en_pin),
     .wr_addr        (grid_wr_addr_pin),
-    .wr_data        (grid_wr_data_pin)
+    .wr_data        (grid_wr_data_pin),
+    .clipped        (res_clipped)
   );
 
   sram_2p_512x32 u_grid0 (
