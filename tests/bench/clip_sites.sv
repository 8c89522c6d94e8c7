// ============================================================================
// clip_sites.sv : clip flag set and clear rules
// ============================================================================

// ----------------------------------------------------------------------------
// Clip flag of the search core
// ----------------------------------------------------------------------------
// The flag is sampled on the falling edge of clk, where it holds what the
// last rising edge gave it and run_start and the clip terms hold what the
// next one takes. Nothing is judged before the first reset, since the flag
// starts unknown.
//
// Neither clear can be seen at the ports, because every result that carries
// the flag follows a run start. The rules are therefore checked here, and
// +clip_expect=NAME,... names the events that a run must show at least
// once, so that a run cannot pass without having met them:
//   search_clear        a search starts with the flag set
//   monitor_clear       a monitor run starts with the flag set
//   reset_clear         the reset takes effect with the flag set or unknown
//   monitor_after_clip  a monitor run starts after a search of the run clipped
//   reset_in_search     rst_acq_n falls alone while a search is accepted
//   reset_in_run        rst_acq_n falls alone while a search runs
//   reset_in_transform  rst_acq_n falls alone while a search is past the
//                       start of its first bin with the flag at 1
module clip_flag_check (
  input logic             clk,
  input logic             rst_n,
  input logic             run_start,
  input logic             monitor,
  input logic             busy,
  input logic             bin_start,
  input logic             clipped,
  input logic [3:0]       clip_lanes,
  input logic [3:0]       grid_write,
  input logic [3:0][31:0] grid_value
);

  import acq_pkg::ACT_SEARCH;

  localparam int EVENTS = 7;

  typedef enum int {
    SEARCH_CLEAR,
    MONITOR_CLEAR,
    RESET_CLEAR,
    MONITOR_AFTER_CLIP,
    RESET_IN_SEARCH,
    RESET_IN_RUN,
    RESET_IN_TRANSFORM
  } event_kind;

  string names [EVENTS] = '{"search_clear", "monitor_clear", "reset_clear", "monitor_after_clip",
                            "reset_in_search", "reset_in_run", "reset_in_transform"};

  // Every variable has a start value, because a run may fill the others
  // with ones.
  int    counts [EVENTS]   = '{default: 0};
  bit    expected [EVENTS] = '{default: 1'b0};
  string where             = "";
  string unknown           = "";
  bit    reset_seen        = 1'b0;
  logic  flag_last         = 1'b0;
  logic  start_last        = 1'b0;
  bit    run_is_monitor    = 1'b0;
  string run_kind          = "search";
  bit    search_clipped    = 1'b0;
  bit    bins_begun        = 1'b0;
  int    starts            = 0;
  int    clips             = 0;
  int    resets            = 0;

  // reset window of rst_acq_n
  bit    window_open       = 1'b0;
  bit    window_alone      = 1'b0;
  bit    window_in_search  = 1'b0;
  bit    window_running    = 1'b0;
  bit    window_transform  = 1'b0;

  initial where = $sformatf("%m");

  // The names are judged at the end with the events, since the bench clears
  // its error count as it starts.
  initial begin
    string text;
    string item;

    if ($value$plusargs("clip_expect=%s", text)) begin
      text = {text, ","};
      item = "";
      for (int c = 0; c < text.len(); c++) begin
        if (text.substr(c, c) != ",") begin
          item = {item, text.substr(c, c)};
        end else if (item.len() > 0) begin
          bit known;

          known = 1'b0;
          foreach (names[i]) begin
            if (names[i] == item) begin
              expected[i] = 1'b1;
              known       = 1'b1;
            end
          end
          if (!known) unknown = {unknown, " ", item};
          item = "";
        end
      end
    end
  end

  // ==========================================================================
  // Reset taking effect
  // ==========================================================================
  // The flag and the run state are read before their registers answer the
  // edge, so they still show what the reset has to clear.
  always @(negedge rst_n) begin
    if (clipped !== 1'b0) counts[RESET_CLEAR]++;
    resets++;
    if (reset_seen) begin
      window_open      = 1'b1;
      window_alone     = acq_engine_tb.rst_acq_n === 1'b0 && acq_engine_tb.rst_fe_n === 1'b1;
      window_in_search = acq_engine_tb.dut.activity === ACT_SEARCH;
      window_running   = busy === 1'b1 && !run_is_monitor;
      window_transform = window_running && bins_begun && clipped === 1'b1;
    end
  end

  // ==========================================================================
  // Rules
  // ==========================================================================
  // A set is judged at the grid's write pins rather than by the design's own
  // clip terms, since the saturated sum is written on the edge that sets the
  // flag.
  function automatic bit saturated_write();
    for (int k = 0; k < 4; k++) begin
      if (grid_write[k] === 1'b1 && grid_value[k] === 32'hFFFF_FFFF) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      if (acq_engine_tb.rst_fe_n !== 1'b1) window_alone = 1'b0;
      reset_seen     = 1'b1;
      search_clipped = 1'b0;
      bins_begun     = 1'b0;
      if (clipped !== 1'b0) begin
        acq_engine_tb.fail($sformatf("%s: clip flag is %b while the reset is in effect", where, clipped));
      end

    end else if (reset_seen && rst_n === 1'b1) begin

      // end of a reset window
      if (window_open) begin
        if (window_alone && window_in_search) counts[RESET_IN_SEARCH]++;
        if (window_alone && window_running) counts[RESET_IN_RUN]++;
        if (window_alone && window_transform) counts[RESET_IN_TRANSFORM]++;
        window_open = 1'b0;
      end

      if ($isunknown(clipped)) begin
        acq_engine_tb.fail($sformatf("%s: clip flag is %b", where, clipped));
      end else if (start_last === 1'b1 && clipped !== 1'b0) begin
        acq_engine_tb.fail($sformatf("%s: clip flag still set after a %s start", where, run_kind));
      end else if (flag_last === 1'b0 && clipped === 1'b1 && !saturated_write()) begin
        acq_engine_tb.fail($sformatf("%s: clip flag set without a grid write of 2^32 - 1", where));
      end else if (flag_last === 1'b1 && clipped === 1'b0 && start_last !== 1'b1) begin
        acq_engine_tb.fail($sformatf("%s: clip flag cleared without a run start or reset", where));
      end

      // run starts and clips
      if (run_start === 1'b1) begin
        run_is_monitor = monitor === 1'b1;
        run_kind       = run_is_monitor ? string'("monitor") : string'("search");
        starts++;
        if (clipped === 1'b1) counts[run_is_monitor ? MONITOR_CLEAR : SEARCH_CLEAR]++;
        if (run_is_monitor && search_clipped) counts[MONITOR_AFTER_CLIP]++;
        bins_begun = 1'b0;
      end
      if (bin_start === 1'b1) bins_begun = 1'b1;
      if (|clip_lanes === 1'b1) begin
        clips++;
        if (!run_is_monitor) search_clipped = 1'b1;
      end
    end

    flag_last  = clipped;
    start_last = run_start;
  end

  // ==========================================================================
  // Events met
  // ==========================================================================
  // The bench has printed its verdict by now, so a missing event adds an
  // error line and a verdict of its own.
  final begin
    string summary;
    bit    missing;

    summary = $sformatf("%0d run starts, %0d clip cycles, %0d resets", starts, clips, resets);
    foreach (names[i]) summary = {summary, $sformatf(", %s %0d", names[i], counts[i])};
    acq_engine_tb.note($sformatf("%s: %s", where, summary));

    missing = 1'b0;
    if (unknown.len() > 0) begin
      acq_engine_tb.fail($sformatf("%s: clip flag events unknown:%s", where, unknown));
      missing = 1'b1;
    end
    foreach (names[i]) begin
      if (expected[i] && counts[i] == 0) begin
        acq_engine_tb.fail($sformatf("%s: clip flag event %s never occurred", where, names[i]));
        missing = 1'b1;
      end
    end
    if (missing) $display("BENCH FAIL");
  end

endmodule

bind search_core clip_flag_check u_clip_site (
  .clk        (clk),
  .rst_n      (rst_n),
  .run_start  (start),
  .monitor    (monitor),
  .busy       (busy),
  .bin_start  (bin_start),
  .clipped    (res_clipped),
  .clip_lanes (u_accumulator.clip_lanes),
  .grid_write (u_accumulator.wr_en),
  .grid_value (u_accumulator.wr_data)
);
