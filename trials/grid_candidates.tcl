# ============================================================================
# grid_candidates.tcl : trial changes to the power grid near the taps
# ============================================================================

# Lengths in um. The TopMetal1 strap under each tap takes tap_width, over
# tap_reach each way from the tap, or its whole length where tap_reach is 0.
# Each tap pair gets m5_rows Metal5 straps per net in the rows nearest the
# centerline, reaching m5_span east and west of the tap strap. Rail stacks
# go in at stack_offsets from the middle of each tap strap. The stitch_rails
# rails of each net nearest a tap's centerline are doubled on Metal5 over
# stitch_span each way, joined every stitch_pitch.
set ::grid_candidate_defaults {
  tap_width 10.0 tap_reach 0 m5_rows 0 m5_span 0.0 m5_width 2.0 stack_offsets {}
  stitch_rails 0 stitch_span 0.0 stitch_pitch 10.0
}

set ::grid_candidates {
  none          {}
  m5_rows       {m5_rows 2 m5_span 100.0}
  m5_rows_4     {m5_rows 4 m5_span 100.0}
  tap_30        {tap_width 30.0}
  tap_30_half   {tap_width 30.0 tap_reach 200.0}
  tap_30_rows   {tap_width 30.0 m5_rows 2 m5_span 100.0}
  tap_30_stacks {tap_width 30.0 stack_offsets {-12.0 12.0}}
  tap_30_stitch {tap_width 30.0 stitch_rails 3 stitch_span 75.0}
}
