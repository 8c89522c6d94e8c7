# ============================================================================
# route.tcl : fill cells and detailed routing
# ============================================================================

source flow/common.tcl

set ::clock_tree_built 1
load_stage 7_global_route

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------
# Plain fill only, because the kit's decap cells break rule M1.b. Placed
# ahead of detailed routing, the fill is routed around like any cell.
filler_placement $::fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_routing_layers -signal $::signal_layers
detailed_route -output_drc $::results/8_route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $::results/8_route_antennas.rpt]
puts "route: $antennas antenna violations"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_corners $::results/8_route.spef
write_timing_summary $::results/8_route_timing.rpt

report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $::results/8_route_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 3 > $::results/8_route_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::results/8_route_electrical.rpt

save_stage 8_route
