# ============================================================================
# repair.tcl : repair rounds on the extracted routed design
# ============================================================================

source flow/common.tcl

set ::clock_tree_built 1
load_stage 8_route

set block [ord::get_db_block]
set_routing_layers -signal $::signal_layers

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Placement and global routing repaired on estimated wires. Each round
# repairs the limits, setup and hold on the extracted wires of each corner,
# routes the nets whose pins changed or moved, and extracts anew. The fill
# makes way for new cells and is laid again after the last round.
proc pin_places {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]
  }]
}

proc pin_snapshot {} {
  set places {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set places [$net getName] [pin_places $net]
    }
  }
  return $places
}

# Routes again each net whose pins changed or moved since the snapshot,
# and each that repair left without its wire.
proc reroute_changed {before} {
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [$net getName]
    if {[$net getWire] eq "NULL"} {
      incr touched
    } elseif {![dict exists $before $name] || [dict get $before $name] ne [pin_places $net]} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::results/8_repair_drc.rpt
  return $touched
}

proc limits_broken {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}
}

remove_fillers

for {set round 1} {$round <= $::repair_rounds} {incr round} {
  extract_corners $::results/8_repair.spef
  set setup_slack [worst_slack -max]
  set hold_slack  [worst_slack -min]
  puts [format "repair: round %d starts at setup %.3f ns, hold %.3f ns" $round $setup_slack $hold_slack]
  if {$setup_slack >= $::setup_margin && $hold_slack >= $::hold_margin && ![limits_broken]} break

  set before [pin_snapshot]
  global_route -start_incremental
  repair_design
  repair_setup
  repair_hold
  detailed_placement
  puts "repair: round $round reroutes [reroute_changed $before] nets"

  set antennas [check_antennas]
  if {$antennas} {
    set before [pin_snapshot]
    global_route -start_incremental
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    detailed_placement
    puts "repair: round $round reroutes [reroute_changed $before] nets for $antennas antenna violations"
  }
}

filler_placement $::fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_corners $::results/8_repair.spef
write_timing_summary $::results/8_repair_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::results/8_repair_electrical.rpt

save_stage 8_repair
