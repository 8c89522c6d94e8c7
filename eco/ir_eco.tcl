# ============================================================================
# ir_eco.tcl : IR drop ECO on the routed database
# ============================================================================

source flow/common.tcl
source flow/clock_report.tcl
source eco/settings.tcl

set ::clock_tree_built 1
load_stage $env(ECO_FROM)

set ::eco_stage       $env(ECO_STAGE)
set ::eco_hot_tiles   $env(ECO_HOT_TILES)
set ::eco_tile_map    $env(ECO_TILE_MAP)
set ::eco_clock_cells $env(ECO_CLOCK_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_routing_layers -signal $::signal_layers
foreach {layer adjustment} $::route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

extract_parasitics -for_timing -ext_model_file $::extraction_rules
write_timing_summary $::results/${::eco_stage}_timing_before.rpt

# ----------------------------------------------------------------------------
# Supply grid and clock cells
# ----------------------------------------------------------------------------
# The fill makes way for the moved clock cells and is laid again at the end.
remove_fillers
global_route -start_incremental

source eco/straps.tcl
source eco/clock_moves.tcl

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# A signal wire or via that comes within its layer's spacing of an added
# supply shape, and every net of a moved cell, loses its wiring. The added
# shapes are binned by layer on a coarse grid so that each wire shape meets
# only its neighbours.
set bin [expr {10 * $dbu}]
set bins [dict create]
foreach shape $::eco_added_shapes {
  lassign $shape layer x0 y0 x1 y1
  set margin [$layer getSpacing]
  set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  for {set column [expr {[lindex $box 0] / $bin}]} {$column <= [lindex $box 2] / $bin} {incr column} {
    for {set row [expr {[lindex $box 1] / $bin}]} {$row <= [lindex $box 3] / $bin} {incr row} {
      dict lappend bins "[$layer getName],$column,$row" $box
    }
  }
}

proc meets_added {layer x0 y0 x1 y1} {
  if {$layer eq "NULL"} {
    return 0
  }
  set name [$layer getName]
  for {set column [expr {$x0 / $::bin}]} {$column <= $x1 / $::bin} {incr column} {
    for {set row [expr {$y0 / $::bin}]} {$row <= $y1 / $::bin} {incr row} {
      if {![dict exists $::bins "$name,$column,$row"]} continue
      foreach box [dict get $::bins "$name,$column,$row"] {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

set crossing_nets [dict create]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    foreach layer $layers {
      if {[meets_added $layer {*}$box]} {
        dict set crossing_nets [$net getName] $net
        break
      }
    }
    if {[dict exists $crossing_nets [$net getName]]} break
  }
}

set moved_nets [dict create]
foreach inst $::eco_moved_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set moved_nets [$net getName] $net
    }
  }
}

set rerouted [dict merge $crossing_nets $moved_nets]
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "reroute: [dict size $crossing_nets] nets cross added supply shapes, [dict size $moved_nets] nets reach moved clock cells,\
  [dict size $rerouted] nets in all"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set congestion $::results/${::eco_stage}_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
detailed_route -output_drc $::results/${::eco_stage}_route_drc.rpt -verbose 1

# Long rerouted nets can break antenna rules again, so diodes go in and
# their nets are routed once more.
set first_antennas [check_antennas]
if {$first_antennas} {
  global_route -start_incremental
  repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::results/${::eco_stage}_route_drc.rpt -verbose 1
}
puts "reroute: $first_antennas antenna violations after the first route"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $::extraction_rules
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
set limits      [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "timing: setup %.3f ns, hold %.3f ns, %d slew and capacitance violations after the ECO's routing" $setup_slack $hold_slack $limits]
set repaired 0
if {$setup_slack < $::setup_margin || $hold_slack < 0.0 || $limits} {
  set repaired 1
  # pins of each net with their cells' places, to find what the repair changed
  proc pin_places {net} {
    lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getMaster]
    }]
  }
  set before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [pin_places $net]
    }
  }
  global_route -start_incremental
  repair_design
  repair_setup
  repair_hold
  detailed_placement
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [pin_places $net]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::results/${::eco_stage}_route_drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
filler_placement $::fill_cells
global_connect
check_placement

set faults {}
drt::check_drc -output_file $::results/${::eco_stage}_drc.rpt
if {[file size $::results/${::eco_stage}_drc.rpt] > 0} {
  lappend faults "routing: design rule markers in ${::eco_stage}_drc.rpt"
}
set antennas [check_antennas -report_file $::results/${::eco_stage}_antennas.rpt]
if {$antennas} {
  lappend faults "antennas: $antennas violations"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::results/${::eco_stage}_grid_$net.rpt} message]} {
    lappend faults "supply: $net $message"
  }
}

# ----------------------------------------------------------------------------
# Hand-off files and reports
# ----------------------------------------------------------------------------
save_stage $::eco_stage
write_verilog -remove_cells $::fill_cells $::results/${::eco_stage}.v

extract_parasitics -ext_model_file $::extraction_rules
write_spef $::results/${::eco_stage}.spef
read_spef $::results/${::eco_stage}.spef
write_timing_summary $::results/${::eco_stage}_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -digits 3 > $::results/${::eco_stage}_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 3 > $::results/${::eco_stage}_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::results/${::eco_stage}_electrical.rpt
write_clock_report   $::results/${::eco_stage}_clocks.rpt {clk_acq clk_fe} {slow fast}

set summary [open $::results/${::eco_stage}_summary.rpt w]
puts $summary "added: $::eco_added_counts"
puts $summary "clock cells moved: [llength $::eco_moved_cells]"
puts $summary "nets rerouted: [dict size $rerouted] ([dict size $crossing_nets] across added supply shapes, [dict size $moved_nets] of moved cells)"
puts $summary "antenna violations after the first route: $first_antennas"
puts $summary "timing after the first route: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns, $limits slew and capacitance violations, repair round [expr {$repaired ? "run" : "not needed"}]"
close $summary

set listing [open $::results/${::eco_stage}_clock_moves.rpt w]
puts $listing [format "%-56s %-16s %9s %9s %9s %9s %9s %9s" instance master "from x" "from y" "to x" "to y" "tile mV" "new mV"]
foreach move $::eco_moves {
  lassign $move inst x y drop new_drop from_x from_y
  set location [$inst getLocation]
  puts $listing [format "%-56s %-16s %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f" [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
    [um $from_x] [um $from_y] [um [lindex $location 0]] [um [lindex $location 1]] $drop $new_drop]
}
close $listing

read_constraints constraints/shift.sdc -mode shift
write_timing_summary $::results/${::eco_stage}_timing_shift.rpt

if {[llength $faults]} {
  error "ECO checks failed:\n[join $faults \n]"
}
