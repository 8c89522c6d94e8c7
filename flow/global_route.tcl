# ============================================================================
# global_route.tcl : global routing, repair and antenna diodes
# ============================================================================

source flow/common.tcl

set ::clock_tree_built 1
load_stage 6_cts

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set_routing_layers -signal $::signal_layers
foreach {layer adjustment} $::route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Slits between macros narrower than the gap limit are closed on the layers
# that the macros block, because the capture buffer's 4.8 um slits took
# more wires than they have tracks. Capacity changes only on whole gcells,
# so each closed area reaches a little past the slit into the macros, whose
# obstructions close those layers there anyway.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set closed {}
foreach west $macros {
  foreach east $macros {
    set gap_x  [expr {[$east xMin] - [$west xMax]}]
    set low_y  [expr {max([$west yMin], [$east yMin])}]
    set high_y [expr {min([$west yMax], [$east yMax])}]
    if {$gap_x > 0 && [um $gap_x] < $::gap_limit && $high_y > $low_y} {
      lappend closed [list [expr {[um [$west xMax]] - $::gap_reach}] [um $low_y] [expr {[um [$east xMin]] + $::gap_reach}] [um $high_y]]
    }
    set gap_y [expr {[$east yMin] - [$west yMax]}]
    set low_x  [expr {max([$west xMin], [$east xMin])}]
    set high_x [expr {min([$west xMax], [$east xMax])}]
    if {$gap_y > 0 && [um $gap_y] < $::gap_limit && $high_x > $low_x} {
      lappend closed [list [um $low_x] [expr {[um [$west yMax]] - $::gap_reach}] [um $high_x] [expr {[um [$east yMin]] + $::gap_reach}]]
    }
  }
}
foreach region $closed {
  foreach layer $::macro_layers {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}
puts "global route: [llength $closed] slits between macros closed"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The router ends with overflow left on edges that still have free tracks,
# and warns only. The stage stops instead, with the crowded edges in the
# congestion report, which is written only when there are some.
proc route_without_overflow {args} {
  set report $::results/7_global_route_congestion.rpt
  file delete $report
  global_route {*}$args -congestion_report_file $report
  if {[file exists $report] && [file size $report] > 0} {
    error "global route: overflow left, see $report"
  }
}

route_without_overflow

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
read_flow_constraints

global_route -start_incremental
repair_design
repair_setup
repair_hold
detailed_placement
route_without_overflow -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
detailed_placement
check_placement
global_connect
set antennas [check_antennas -report_file $::results/7_global_route_antennas.rpt]
puts "global route: $antennas antenna violations left"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
write_timing_summary $::results/7_global_route_timing.rpt

report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $::results/7_global_route_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 3 > $::results/7_global_route_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::results/7_global_route_electrical.rpt
report_design_area > $::results/7_global_route_area.rpt

save_stage 7_global_route
