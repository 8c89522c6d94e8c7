# ============================================================================
# repair.tcl : repair on the extracted routed design
# ============================================================================

source flow/common.tcl

set ::clock_tree_built 1
load_stage 8_route

set_routing_layers -signal $::signal_layers

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Placement and global routing repaired on estimated wires, and routing
# leaves some SRAM inputs short of the hold margin at the fast corner. Each
# round repairs setup, hold and the electrical limits on extracted
# parasitics, routes the changed nets again and extracts anew, and a round
# that loses is taken back. The fill makes way for new cells and is laid
# again after the last round.
remove_fillers

source tools/routed_repair.tcl

filler_placement $::fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $::extraction_rules
write_timing_summary $::results/8_repair_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::results/8_repair_electrical.rpt

save_stage 8_repair
