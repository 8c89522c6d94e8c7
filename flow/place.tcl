# ============================================================================
# place.tcl : repair, detailed placement and placement checks
# ============================================================================

source flow/common.tcl

load_stage 4_global

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tie cells and reset trees
# ----------------------------------------------------------------------------
source flow/net_tree.tcl
source flow/tie_cells.tcl

foreach {name net} [reset_root_nets] {
  build_net_tree $net $name
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Sign-off wants a buffer between each switching input and its logic. Each
# port's buffer is moved to its pin and held there, because a buffer that
# timing-driven placement left far inside the band gives a long port net,
# which the block's timing models can only show as a pin load.
buffer_ports -inputs
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} continue
  set inst [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  set_dont_touch [$inst getName]
}

# Repair buffers scan_en for slew and fanout alone; its balanced tree is
# built with the clock trees.
estimate_parasitics -placement
repair_design
detailed_placement

# setup at the worse of the slow and fast corners, hold once the tree is built
estimate_parasitics -placement
repair_setup
detailed_placement
optimize_mirroring

global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Each fault fails the stage: a constraint that matches nothing, an
# unconstrained endpoint or port, an illegal macro or cell placement, and a
# supply pin or grid shape that is not connected.
proc check_constraints {mode} {
  set report $::results/5_place_check_setup_$mode.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -no_output_delay -loops -generated_clocks > $report
  set file [open $report]
  set text [read $file]
  close $file
  lappend ::faults {*}[setup_faults $mode $text]
}

set faults $::unmatched_constraints
check_constraints func

if {[catch {check_placement -verbose -report_file_name $::results/5_place_check_placement.rpt} message]} {
  lappend faults "placement: $message"
}

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: [$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: [$inst getName] is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::results/5_place_grid_$net.rpt} message]} {
    lappend faults "supply: $net $message"
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_timing_summary $::results/5_place_timing.rpt

report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $::results/5_place_setup_slow.rpt
report_checks -path_delay max -corner fast -group_path_count 5  -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $::results/5_place_setup_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -sort_by_slack -digits 3 > $::results/5_place_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 3 > $::results/5_place_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::results/5_place_electrical.rpt
report_design_area > $::results/5_place_area.rpt

save_stage 5_place
write_verilog $::results/5_place.v

# The test modes are checked in sessions of their own (mode_check.tcl).

if {[llength $faults]} {
  set listing [open $::results/5_place_faults.rpt w]
  puts $listing [join $faults "\n"]
  close $listing
  error "placement checks failed:\n[join [lrange $faults 0 19] \n]"
}
