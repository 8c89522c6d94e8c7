# ============================================================================
# rev_b.tcl : revision B connections routed on the IR ECO layout
# ============================================================================

source flow/common.tcl

set ::clock_tree_built 1
set ::eco_stage $env(ECO_STAGE)

set cells_file   $::results/${::eco_stage}_cells_before.txt
set touched_file $::results/${::eco_stage}_touched_nets.txt

# Every instance with its master, place and orientation
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text {file text} {
  set stream [open $file w]
  puts $stream $text
  close $stream
}

set ::times {}
set ::lap_start [clock seconds]
proc lap {step} {
  set now [clock seconds]
  lappend ::times $step [expr {$now - $::lap_start}]
  set ::lap_start $now
}

# ----------------------------------------------------------------------------
# Slack through the touched nets
# ----------------------------------------------------------------------------
# Each touched net is timed through its driver. The tie cells drive
# constants, which have no timed path.
proc touched_drivers {names} {
  set drivers {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match $::spare_tie_cell [[[$iterm getInst] getMaster] getName]]} {
        lappend drivers $name [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $drivers
}

proc worst_through {pin delay corner} {
  set ends [find_timing_paths -through $pin -path_delay $delay -corner $corner]
  if {![llength $ends]} {
    return "-"
  }
  format %.3f [get_property [lindex $ends 0] slack]
}

proc write_touched_slack {file mode drivers} {
  set lines [list [format "%-8s %-48s %9s %9s %9s %9s" mode net "setup ss" "setup ff" "hold ss" "hold ff"]]
  foreach {name pin} $drivers {
    lappend lines [format "%-8s %-48s %9s %9s %9s %9s" $mode [string map {\\ {}} $name] \
      [worst_through $pin max slow] [worst_through $pin max fast] [worst_through $pin min slow] [worst_through $pin min fast]]
  }
  write_text $file [join $lines \n]
}

# A test mode is timed in a session of its own on the written stage, as in
# the flow's mode check, since a second mode read into a session is not
# timed alongside the first.
if {[info exists env(REV_B_MODE)]} {
  set mode $env(REV_B_MODE)
  read_db $::results/$::eco_stage.odb
  read_timing_views
  set_wire_values
  read_constraints constraints/$mode.sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/$::eco_stage.$corner.spef
  }
  set drivers [touched_drivers [read_text $touched_file]]
  write_touched_slack $::results/${::eco_stage}_touched_slack_$mode.rpt $mode $drivers
  if {[llength $drivers]} {
    report_checks -through [lmap {name pin} $drivers { set pin }] -path_delay min -corner fast -group_path_count 10 -digits 3 \
      > $::results/${::eco_stage}_touched_hold_fast_$mode.rpt
  }
  exit
}

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------
# A resumed run starts from the stage's global route database and takes the
# cells and touched nets that the first run saved beside it.
set resume [expr {[info exists env(REV_B_RESUME)] && $env(REV_B_RESUME)}]
if {$resume} {
  load_stage ${::eco_stage}_global
  set cells_before [read_text $cells_file]
  set touched [read_text $touched_file]
} else {
  load_stage $env(ECO_FROM)
  set cells_before [cell_places]
  write_text $cells_file $cells_before
}

set block [ord::get_db_block]

set_routing_layers -signal $::signal_layers
foreach {layer adjustment} $::route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Connection edits
# ----------------------------------------------------------------------------
# The fill stays in place like every other cell, so the edits are made in
# an incremental session without removing it.
if {!$resume} {
  extract_corners $::results/${::eco_stage}_before.spef
  write_timing_summary $::results/${::eco_stage}_timing_before.rpt
  lap timing_before

  global_route -start_incremental
  source $env(REV_B_PROCS)
  source $env(REV_B_EDITS)
  if {![info exists ::rev_b_touched_nets] || ![llength $::rev_b_touched_nets]} {
    error "revision B: the edits name no touched nets"
  }
  set touched [lsort -unique $::rev_b_touched_nets]

  set destroyed 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "revision B: touched net $name is not in the database"
    }
    if {[$net isSpecial]} {
      error "revision B: touched net $name is a supply net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  write_text $touched_file [join $touched \n]
  puts "revision B: [llength $touched] touched nets, $destroyed of them lost their wiring"

  # The congestion report is written only where edges overflow. The start
  # database still holds the IR ECO's congestion markers, which the router
  # would report again, so they are removed first.
  set congestion $::results/${::eco_stage}_congestion.rpt
  file delete $congestion
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -end_incremental -congestion_report_file $congestion
  lap global_route

  set overflow_edges 0
  if {[file exists $congestion]} {
    set overflow_edges [regexp -all {violation type} [read_text $congestion]]
  }
  write_text $::results/${::eco_stage}_global.rpt "congested gcell edges: $overflow_edges"
  puts "revision B: $overflow_edges congested gcell edges after global route"

  write_db $::results/${::eco_stage}_global.odb
  lap global_save
} else {
  regexp {(\d+)} [read_text $::results/${::eco_stage}_global.rpt] -> overflow_edges
}

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------
# The router moves other nets' wires to make way, so every untouched net is
# made special for the detailed route, which holds its wiring as fixed
# metal. A net whose wiring covers a pin of a used spare is left free,
# because the spares were routed over as open pins and such a pin has no
# access point until that wire moves.
set spare_pins {}
foreach name $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne $::spare_tie_cell} {
      set box [$iterm getBBox]
      lappend spare_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set held     {}
set released {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $touched} continue
  set covers 0
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {!$covers && [$iterator next $shape]} {
    foreach box $spare_pins {
      lassign $box x0 y0 x1 y1
      if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
        set covers 1
        break
      }
    }
  }
  if {$covers} {
    lappend released [$net getName]
  } else {
    $net setSpecial
    lappend held $net
  }
}
write_text $::results/${::eco_stage}_released_nets.txt [join $released \n]
puts "revision B: [llength $held] nets held, [llength $released] left free over [llength $spare_pins] spare pins"
lap hold

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Antenna diodes would add cells, so antenna violations stand as faults
# and are never repaired here.
set route_drc $::results/${::eco_stage}_route_drc.rpt
detailed_route -output_drc $route_drc -verbose 1
set drc_count [regexp -all {violation type} [read_text $route_drc]]
foreach net $held {
  $net clearSpecial
}
lap detailed_route

global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set faults {}
if {$drc_count} {
  lappend faults "routing: $drc_count markers left by the detailed route in ${::eco_stage}_route_drc.rpt"
}

if {[catch {check_placement -verbose -report_file_name $::results/${::eco_stage}_check_placement.rpt} message]} {
  lappend faults "placement: $message"
}

drt::check_drc -output_file $::results/${::eco_stage}_drc.rpt
set drc_markers [regexp -all {violation type} [read_text $::results/${::eco_stage}_drc.rpt]]
if {$drc_markers} {
  lappend faults "routing: $drc_markers design rule markers in ${::eco_stage}_drc.rpt"
}

set antennas [check_antennas -report_file $::results/${::eco_stage}_antennas.rpt]
if {$antennas} {
  lappend faults "antennas: $antennas violations, which a metal-only change can't mend with diodes"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::results/${::eco_stage}_grid_$net.rpt} message]} {
    lappend faults "supply: $net $message"
  }
}

# Cells against the start database
set cells_after [cell_places]
set added   0
set removed 0
set moved   0
set resized 0
set listing {}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    lappend listing "added   $name $place"
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 0] ne [lindex $place 0]} {
    incr resized
    lappend listing "resized $name [lindex $before 0] to [lindex $place 0]"
  }
  if {[lrange $before 1 end] ne [lrange $place 1 end]} {
    incr moved
    lappend listing "moved   $name [lrange $before 1 end] to [lrange $place 1 end]"
  }
}
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
    lappend listing "removed $name $place"
  }
}
write_text $::results/${::eco_stage}_cell_changes.rpt [join $listing \n]
if {$added || $removed || $moved || $resized} {
  lappend faults "cells: $added added, $removed removed, $moved moved, $resized resized"
}
lap checks

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
save_stage $::eco_stage
write_verilog -remove_cells $::fill_cells $::results/${::eco_stage}.v
extract_corners $::results/${::eco_stage}.spef
lap write

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------
write_timing_summary $::results/${::eco_stage}_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $::results/${::eco_stage}_setup_slow.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -sort_by_slack -digits 3 > $::results/${::eco_stage}_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 3 > $::results/${::eco_stage}_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::results/${::eco_stage}_electrical.rpt
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]

set drivers [touched_drivers $touched]
write_touched_slack $::results/${::eco_stage}_touched_slack_func.rpt func $drivers
if {[llength $drivers]} {
  set pins [lmap {name pin} $drivers { set pin }]
  report_checks -through $pins -path_delay max -corner slow -group_path_count 10 -digits 3 > $::results/${::eco_stage}_touched_setup_slow.rpt
  report_checks -through $pins -path_delay min -corner fast -group_path_count 10 -digits 3 > $::results/${::eco_stage}_touched_hold_fast.rpt
}
lap timing

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $::results/${::eco_stage}_summary.rpt w]
puts $summary "touched nets         [llength $touched]"
puts $summary "nets held            [llength $held]"
puts $summary "nets left free       [llength $released]"
puts $summary "congested edges      $overflow_edges"
puts $summary "route DRC markers    $drc_count"
puts $summary "check DRC markers    $drc_markers"
puts $summary "antenna violations   $antennas"
puts $summary "electrical misses    $electrical (slew, capacitance, fanout)"
puts $summary "cells added          $added"
puts $summary "cells removed        $removed"
puts $summary "cells moved          $moved"
puts $summary "cells resized        $resized"
puts $summary "run times (s)        $::times"
puts $summary "\ntiming before\n[read_text $::results/${::eco_stage}_timing_before.rpt]"
puts $summary "timing after\n[read_text $::results/${::eco_stage}_timing.rpt]"
puts $summary "slack through touched nets (ns)\n[read_text $::results/${::eco_stage}_touched_slack_func.rpt]"
close $summary

if {[llength $faults]} {
  error "revision B checks failed:\n[join $faults \n]"
}
