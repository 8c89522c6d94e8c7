# ============================================================================
# routed_repair.tcl : laypnr repair rounds on the routed design
# ============================================================================

# Each round repairs on extracted parasitics, routes the changed nets again
# and extracts anew; a round that loses is taken back.
repair_routed_timing \
  -setup_margin $::setup_margin \
  -hold_margin  $::hold_margin \
  -design_args  [list -cap_margin $::cap_margin -slew_margin $::slew_margin] \
  -extract_args [list -ext_model_file $::extraction_rules]
