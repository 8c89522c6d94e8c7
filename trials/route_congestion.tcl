# ============================================================================
# route_congestion.tcl : global route congestion of a trial layout
# ============================================================================

source flow/common.tcl

set ::clock_tree_built 1
load_stage 6_cts

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Global route as the flow's stage starts it
# ----------------------------------------------------------------------------
# The layers, adjustments and closed slits are those of the global route
# stage, whose first route this repeats with the router's full report.
set_routing_layers -signal $::signal_layers
foreach {layer adjustment} $::route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach west $macros {
  foreach east $macros {
    set gap_x  [expr {[$east xMin] - [$west xMax]}]
    set low_y  [expr {max([$west yMin], [$east yMin])}]
    set high_y [expr {min([$west yMax], [$east yMax])}]
    if {$gap_x > 0 && [um $gap_x] < $::gap_limit && $high_y > $low_y} {
      foreach layer $::macro_layers {
        set_global_routing_region_adjustment [list [expr {[um [$west xMax]] - $::gap_reach}] [um $low_y] \
          [expr {[um [$east xMin]] + $::gap_reach}] [um $high_y]] -layer $layer -adjustment 1.0
      }
    }
    set gap_y  [expr {[$east yMin] - [$west yMax]}]
    set low_x  [expr {max([$west xMin], [$east xMin])}]
    set high_x [expr {min([$west xMax], [$east xMax])}]
    if {$gap_y > 0 && [um $gap_y] < $::gap_limit && $high_x > $low_x} {
      foreach layer $::macro_layers {
        set_global_routing_region_adjustment [list [um $low_x] [expr {[um [$west yMax]] - $::gap_reach}] \
          [um $high_x] [expr {[um [$east yMin]] + $::gap_reach}]] -layer $layer -adjustment 1.0
      }
    }
  }
}

set report $::results/trial_congestion.rpt
file delete $report
global_route -verbose -congestion_report_file $report

# ----------------------------------------------------------------------------
# Tracks of each gcell
# ----------------------------------------------------------------------------
# Capacity is the gcell's tracks on the layer, and usage counts the tracks
# that adjustments, supply wires and blockages take as well as the signal
# wires, so a gcell is over where usage exceeds capacity.
set grid    [$block getGCellGrid]
set columns [$grid getGridX]
set rows    [$grid getGridY]
lassign [split $::signal_layers -] lowest highest
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level >= [[$tech findLayer $lowest] getRoutingLevel]
      && $level <= [[$tech findLayer $highest] getRoutingLevel]} {
    lappend layers $layer
  }
}

set stream [open $::results/trial_gcells.txt w]
puts $stream "# x y (um) of each gcell's lower left corner, then capacity and usage on each layer"
puts $stream "layers [lmap layer $layers {$layer getName}]"
for {set column 0} {$column < [llength $columns]} {incr column} {
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set line [list [format %.2f [um [lindex $columns $column]]] [format %.2f [um [lindex $rows $row]]]]
    foreach layer $layers {
      lappend line [expr {int([$grid getCapacity $layer $column $row])}] [expr {int([$grid getUsage $layer $column $row])}]
    }
    puts $stream $line
  }
}
close $stream
