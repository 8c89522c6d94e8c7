--- a/tb/acq_engine_tb.sv
+++ b/tb/acq_engine_tb.sv
@@ -71,7 +71,14 @@
   localparam real         FE_PERIOD_NS     = 61.035;
   localparam real         STROBE_NS        = 0.1;
 
-  localparam logic [31:0] BLOCK_ID         = 32'h5A01_0100;
+  localparam logic [31:0] BLOCK_ID         = 32'h5A01_0101;
+
+  // every sample at +3 + j3 over four blocks: 4 x 2 x (3 x 4095)^2 at bin 0
+  localparam longint      MONITOR_BOUND    = 64'd4 * 64'd2 * (64'd3 * 64'd4095) ** 2;
+  localparam int          CLIP_BIT         = 17;
+
+  // cases are read from this folder, relative to the repository root
+  localparam string       CASE_ROOT        = "build/rev_b/src/tests/cases/";
 
   // ==========================================================================
   // Ports and design
@@ -470,14 +477,94 @@
   bit          rsp_hold;
   bit          rsp_stalled;
   longint      rx_first_cycle;
+  longint      rx_taken;
   logic [31:0] rsp_held_data;
   logic        rsp_held_last;
 
+  // ==========================================================================
+  // Back-pressure on chosen words
+  // ==========================================================================
+  // With bit 0 of rsp_stall_kinds set, rsp_tready is held low as STATUS
+  // word 0 or the header before it is presented, and with bit 1 as
+  // SEARCH_RESULT word 4 or word 3. A stall on the word before the chosen
+  // one leaves the chosen word waiting behind it inside the design. Packets
+  // take turns at stalling both words, the word before alone and the chosen
+  // word alone, for 1 to 3 cycles each.
+  localparam int STALL_STATUS = 0;
+  localparam int STALL_SEARCH = 1;
+
+  bit [1:0] rsp_stall_kinds;
+  int       rsp_stall_packets [2];
+  int       rsp_stall_before  [2];
+  int       rsp_stall_chosen  [2];
+  int       rsp_stall_left;
+  longint   rsp_stall_key;
+
+  function automatic bit word_stall();
+    logic [7:0] opcode;
+    int         position;
+    int         chosen;
+    int         kind;
+    int         pattern;
+    int         length;
+
+    if (rsp_stall_kinds == 2'b00 || rsp_tvalid !== 1'b1 || rst_acq_n !== 1'b1) return 1'b0;
+    position = rx_words.size();
+    opcode   = position == 0 ? rsp_tdata[23:16] : rx_words[0][23:16];
+    if (opcode === RSP_STATUS && rsp_stall_kinds[STALL_STATUS]) begin
+      kind   = STALL_STATUS;
+      chosen = 1;
+    end else if (opcode === RSP_SEARCH && rsp_stall_kinds[STALL_SEARCH]) begin
+      kind   = STALL_SEARCH;
+      chosen = 5;
+    end else begin
+      return 1'b0;
+    end
+    if (position != chosen - 1 && position != chosen) return 1'b0;
+
+    // plan once for each word presented
+    if (rx_taken != rsp_stall_key) begin
+      rsp_stall_key = rx_taken;
+      if (position == chosen - 1) rsp_stall_packets[kind]++;
+      pattern        = (rsp_stall_packets[kind] - 1) % 3;
+      length         = 1 + ((rsp_stall_packets[kind] - 1) / 3) % 3;
+      rsp_stall_left = 0;
+      if (position == chosen - 1 && pattern != 2) rsp_stall_left = length;
+      if (position == chosen && pattern != 1) rsp_stall_left = length;
+    end
+    if (rsp_stall_left == 0) return 1'b0;
+    rsp_stall_left--;
+    if (position == chosen) rsp_stall_chosen[kind]++;
+    else rsp_stall_before[kind]++;
+    return 1'b1;
+  endfunction
+
+  function automatic void check_word_stalls();
+    string names [2];
+
+    names = '{"STATUS word 0", "SEARCH_RESULT word 4"};
+    for (int kind = 0; kind < 2; kind++) begin
+      if (rsp_stall_kinds[kind]) begin
+        if (rsp_stall_before[kind] == 0 || rsp_stall_chosen[kind] == 0) begin
+          fail($sformatf("back-pressure on %s: %0d cycles before it and %0d on it, expected both", names[kind],
+                         rsp_stall_before[kind], rsp_stall_chosen[kind]));
+        end
+        note($sformatf("back-pressure on %s in %0d packets: %0d cycles before it, %0d on it", names[kind],
+                       rsp_stall_packets[kind], rsp_stall_before[kind], rsp_stall_chosen[kind]));
+      end
+    end
+  endfunction
+
+  // The chosen stalls are computed apart from the random draw, so the
+  // runs without them keep their random sequence.
   initial begin
+    bit ready;
+
     rsp_tready = 1'b1;
     forever begin
       @(acq_drive);
-      rsp_tready = !rsp_hold && ($urandom_range(99) < rsp_ready_percent);
+      ready      = !rsp_hold && ($urandom_range(99) < rsp_ready_percent);
+      rsp_tready = ready && !word_stall();
     end
   end
 
@@ -603,6 +690,7 @@
         if (rsp_tvalid === 1'b1 && rsp_tready === 1'b1) begin
           if (rx_words.size() == 0) rx_first_cycle = acq_cycle + 1;
           rx_words.push_back(rsp_tdata);
+          rx_taken++;
           if (rsp_tlast === 1'b1) begin
             receive_packet();
             rx_words = {};
@@ -785,7 +873,7 @@
   function automatic bit case_present(input string name);
     int descriptor;
 
-    descriptor = $fopen({"tests/cases/", name, "/samples.hex"}, "r");
+    descriptor = $fopen({CASE_ROOT, name, "/samples.hex"}, "r");
     if (descriptor == 0) return 1'b0;
     $fclose(descriptor);
     return 1'b1;
@@ -1197,7 +1285,7 @@
         fail($sformatf("case %s is missing", name));
         return;
       end
-      path = {"tests/cases/", name, "/"};
+      path = {CASE_ROOT, name, "/"};
       foreach (file_expected[i]) file_expected[i] = 32'hxxxx_xxxx;
       $readmemh({path, "samples.hex"}, file_samples);
       $readmemh({path, "twiddle.hex"}, file_twiddle);
@@ -1393,6 +1481,7 @@
       end
       if (reset_statuses.size() > 0) fail("status packets after reset left unread");
       if (outstanding != 0) fail($sformatf("%0d command responses never came", outstanding));
+      check_word_stalls();
       $display("simulated %0.1f us, %0d clk_acq cycles", $realtime / 1000.0, acq_cycle);
       if (errors == 0) begin
         $display("BENCH PASS");
@@ -1478,6 +1567,46 @@
     // ------------------------------------------------------------------------
     // Several cases, each capture filling while the one before is searched
     // ------------------------------------------------------------------------
+    // The list must hold a search that clips followed directly by one that
+    // does not, which shows the flag cleared at the start of a search, and
+    // the monitor case at its bound.
+    static function automatic bit clips(input case_data c);
+      logic [31:0] word;
+
+      if (c.opcode() != OP_SEARCH) return 1'b0;
+      word = c.expected[4];
+      return word[CLIP_BIT] === 1'b1;
+    endfunction
+
+    static function automatic void check_clip_order(input case_data cases[$]);
+      int clipping;
+      int cleared;
+      bit bound_seen;
+
+      clipping   = 0;
+      cleared    = 0;
+      bound_seen = 1'b0;
+      // Counted in separate loops, since the simulator lost an increment
+      // made in an if nested within another.
+      foreach (cases[i]) begin
+        if (clips(cases[i])) clipping++;
+      end
+      for (int i = 0; i + 1 < cases.size(); i++) begin
+        if (clips(cases[i]) && cases[i + 1].opcode() == OP_SEARCH && !clips(cases[i + 1])) cleared++;
+      end
+      foreach (cases[i]) begin
+        if (cases[i].name == "monitor_bound") begin
+          bound_seen = 1'b1;
+          check_word("monitor_bound bin 0 power", cases[i].expected[3], 32'(MONITOR_BOUND));
+          check_word("monitor_bound grid[0]", cases[i].grid[0], 32'(MONITOR_BOUND));
+        end
+      end
+      if (clipping < 3) fail($sformatf("%0d cases clip, expected at least 3", clipping));
+      if (cleared == 0) fail("no search that clips is followed directly by one that does not");
+      if (!bound_seen) fail("case monitor_bound is not in the list");
+      note($sformatf("%0d cases clip, %0d followed directly by a search that does not", clipping, cleared));
+    endfunction
+
     static task automatic run_case_sequence(input string names[$]);
       case_data cases[$];
       case_data repeated;
@@ -1498,6 +1627,7 @@
         if (c != null) cases.push_back(c);
       end
       if (cases.size() == 0) return;
+      check_clip_order(cases);
 
       // the wrap case over four blocks, once in each capture buffer
       repeated = null;
@@ -2725,6 +2855,14 @@
     grid_run          = 0;
     grid_blocks       = 0;
 
+    rx_taken          = 0;
+    rsp_stall_kinds   = 2'b00;
+    rsp_stall_left    = 0;
+    rsp_stall_key     = -1;
+    rsp_stall_packets = '{0, 0};
+    rsp_stall_before  = '{0, 0};
+    rsp_stall_chosen  = '{0, 0};
+
     verbose   = $test$plusargs("verbose");
     test_name = "gps";
     if ($value$plusargs("test=%s", text)) test_name = text;
@@ -2756,7 +2894,7 @@
       "macro_faults": limit_ns = 3.5e6;
       "reset_fe":     limit_ns = 5.0e6;
       "overrun":      limit_ns = 5.5e6;
-      "cases":        limit_ns = 7.0e6;
+      "cases":        limit_ns = 13.0e6;
       default:        limit_ns = 6.5e6;
     endcase
     fork
@@ -2770,6 +2908,8 @@
     join_none
 
     $display("test %s, seed %0d, clk_acq %0.3f ns, clk_fe %0.3f ns", test_name, seed, acq_period_ns, fe_period_ns);
+    if (test_name == "packets") rsp_stall_kinds = 2'b01;
+    if (test_name == "cases") rsp_stall_kinds = 2'b11;
     bench_tasks::start_bench(test_name.substr(0, 4) == "reset");
 
     known = 1'b1;
@@ -2778,7 +2918,8 @@
       "beidou":       bench_tasks::run_single_case("beidou");
       "glonass":      bench_tasks::run_single_case("glonass");
       "cases": begin
-        names = {"monitor", "twiddle", "wrap", "zero"};
+        names = {"monitor", "clip_start", "clip_clear", "twiddle", "clip_end", "wrap", "clip_peak", "zero",
+                 "monitor_bound"};
         bench_tasks::run_case_sequence(names);
       end
       "packets":      bench_tasks::run_packets();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,9 +11,11 @@
 ========
 
 ``acq_engine_tb`` drives ``acq_engine`` only at its ports and checks every
-response against the interface specification and the reference model
-cases in ``tests/cases``. It reads those cases with ``$readmemh`` from the
-repository root, writes no files and reaches into no signal of the design.
+response against the interface specification of revision B and the
+reference model cases of the revision B copy in
+``build/rev_b/src/tests/cases``. It reads those cases with ``$readmemh``
+from the repository root through the string ``CASE_ROOT``, writes no files
+and reaches into no signal of the design.
 Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` on its last line, after
 a count of the errors it found. A watchdog ends a run that hangs.
 
@@ -51,12 +53,13 @@
                            capture, all result words and the whole grid
 beidou         0.9 ms      BeiDou case, as gps
 glonass        0.9 ms      GLONASS case, as gps
-cases          3.6 ms      monitor, twiddle, wrap and zero cases, each
-                           capture filling while the one before is searched,
-                           the twiddles loaded with bit 15 of each half set,
-                           then the first block of the wrap case four times
-                           over, searched with four blocks in each capture
-                           buffer
+cases          6.6 ms      monitor, twiddle, wrap and zero cases, the clip
+                           cases and monitor_bound, each capture filling
+                           while the one before is searched, the twiddles
+                           loaded with bit 15 of each half set, then the
+                           first block of the wrap case four times over,
+                           searched with four blocks in each capture buffer,
+                           with back-pressure on chosen words
 packets        0.1 ms      registers, every error code and its precedence,
                            table validity, back-pressure on both links, a
                            reset during a waiting search
@@ -91,6 +94,41 @@
 ``rsp_tready`` is low, that ``cmd_tready`` falls only while two command
 responses wait, and that a response cut by reset is discarded by length.
 
+2.1 Revision B
+--------------
+
+Every status packet must carry version 0x0101 in STATUS word 0. The
+``cases`` run compares the clip flag, bit 17 of SEARCH_RESULT word 4, with
+the expected results of the model, as it does every other bit. The cases
+that clip are listed in the table below.
+
+============== ================================================================
+Case           Clipped sums
+============== ================================================================
+clip_start     in delays 0 to 3 alone, from the third block
+clip_end       in delays 2,044 to 2,047 alone, from the third block
+clip_peak      at the peak and both its neighbours in the first of two bins,
+               none in the bin left in the grid
+============== ================================================================
+
+Each of them is followed directly by a search that clips nowhere, the
+first by ``clip_clear``, whose peak sum lies 262,139 below 2^32 - 1. A flag
+that is not cleared at the start of a search therefore fails. The
+``monitor_bound`` case monitors four blocks of samples at +3 + j3 and must
+give 1,207,369,800 at bin 0, with every monitor result word as in revision
+A. The run fails at its start unless three cases clip, one of them is
+followed directly by a search that does not, and ``monitor_bound`` holds
+that figure.
+
+In the ``cases`` and ``packets`` runs ``rsp_tready`` is held low as STATUS
+word 0 is presented, and in ``cases`` also as SEARCH_RESULT word 4 is. The
+packets of each kind take turns at three patterns, each for 1 to 3 cycles:
+a stall on the word before the chosen one and then on the chosen word, a
+stall on the word before alone, which leaves the chosen word waiting inside
+the design, and a stall on the chosen word alone. The words must hold while
+they wait and arrive with their expected values. Such a run fails unless
+both the word before and the chosen word were stalled at least once.
+
 3. Throughput figure
 ====================
 
@@ -165,7 +203,7 @@
 ``design.json``, the sites file and the kit's SRAM and cell models, then
 runs the runs named on its command line, or all of them. A run written as
 ``NAME,SEED`` gets ``+seed=SEED``. Logs go to ``build/bench``. The thirteen
-runs take about 23 s together after a build of about 20 s.
+runs take about 27 s together after a build of about 20 s.
 
 ``make macro-faults`` runs ``macro_faults`` in Verilator and in the
 four-state simulator, and ``make macro-faults-fault`` runs its bad
