# ============================================================================
# cts.tcl : clock trees, scan enable tree and timing repair
# ============================================================================

source flow/common.tcl
source flow/clock_report.tcl

load_stage 5_place

set block [ord::get_db_block]
set macro [find_macros]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Placement buffered scan_en for slew and fanout alone, into chains over
# 20 cells deep, which the tree replaces.
source flow/net_tree.tcl
build_net_tree [[$block findBTerm scan_en] getNet] scan_enable

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# clk_acq runs from its west-edge pin east along the channel north of the
# capture buffer, clear of its east edge, then to the centre of the band,
# with a buffer at equal steps of no more than the trunk spacing.
set core     [$block getCoreArea]
set centre_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set pin_box  [[lindex [[$block findBTerm clk_acq] getBPins] 0] getBBox]
set pin_x    [um [$pin_box xMax]]
set pin_y    [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set turn_x   [expr {[um [[[dict get $macro capture1] getBBox] xMax]] + $::trunk_clearance}]

set legs   [list [list $pin_x $pin_y $turn_x $pin_y] [list $turn_x $pin_y $centre_x $centre_y]]
set length 0.0
foreach leg $legs {
  lassign $leg x0 y0 x1 y1
  set length [expr {$length + hypot($x1 - $x0, $y1 - $y0)}]
}
set count [expr {int(ceil($length / $::trunk_spacing))}]

set trunk {}
set net   [[$block findBTerm clk_acq] getNet]
for {set step 1} {$step <= $count} {incr step} {
  set along [expr {$step * $length / $count}]
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set leg_length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    if {$along <= $leg_length + 0.001} break
    set along [expr {$along - $leg_length}]
  }
  set x [expr {$x0 + ($x1 - $x0) * $along / $leg_length}]
  set y [expr {$y0 + ($y1 - $y0) * $along / $leg_length}]

  # each new buffer goes between the last one and the loads
  set buffer [insert_buffer -buffer_cell $::trunk_cell -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name clock_trunk_$step -net_name clock_trunk]
  set buffer [sta::sta_to_db_inst $buffer]
  lappend trunk $buffer
  set net [[$buffer findITerm X] getNet]
}
set root_net $net

foreach buffer $trunk {
  set_dont_touch [$buffer getName]
  if {[[$buffer findITerm X] getNet] ne $root_net} {
    [[$buffer findITerm X] getNet] setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# The SRAM clock pins leave the register tree, which would balance them
# with the registers. They get a tree of their own from an early trunk
# buffer after the register trees are built, which takes the SRAM clocks
# ahead of the registers. Their reads gain that time, and their address and
# data inputs, whose hold reaches 1.05 ns, pay it from their spare setup.
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
dict for {role inst} $macro {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $root_net} {
      $iterm disconnect
      $iterm connect $macro_net
    }
  }
}

# ----------------------------------------------------------------------------
# Macro blockages
# ----------------------------------------------------------------------------
# Routes cannot cross a macro on the vertical layers, so a clock net between
# the north and south sides of the capture buffer is led round its ends.
# Placement estimates run straight over the macros unless those layers are
# blocked there. They are blocked over each macro and its halo, which also
# closes the slits between the capture macros, while the trees are built and
# repaired, and the blockages are removed before the database is saved.
set blockages {}
set reach     [expr {int($::macro_halo * [$block getDefUnits])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach layer $::blocked_layers {
    lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# A leaf cluster is held to the tree diameter, because one that took in
# registers north and south of the capture buffer had its wire led round
# the macros, and its clock pins missed the slew limit after routing.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::tree_fanout -sink_clustering_max_diameter $::tree_diameter \
  -max_skew $::tree_max_skew -max_slew $::tree_max_slew
report_cts -out_file $::results/6_cts_trees.rpt

# ----------------------------------------------------------------------------
# SRAM tree
# ----------------------------------------------------------------------------
set tap      [lindex $trunk [expr {$::macro_clock_tap - 1}]]
set tap_net  [[$tap findITerm X] getNet]
set tap_box  [$tap getBBox]
set macro_root [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $::trunk_cell] macro_clock_root]
$macro_root setLocation [$tap_box xMax] [$tap_box yMin]
$macro_root setPlacementStatus PLACED

# the trunk net is held for this one connection
$tap_net setDoNotTouch 0
[$macro_root findITerm A] connect $tap_net
$tap_net setDoNotTouch 1
[$macro_root findITerm X] connect $macro_net
global_connect

clock_tree_synthesis -clk_nets [$macro_net getName] -sink_clustering_size $::tree_fanout -max_skew $::tree_max_skew -max_slew $::tree_max_slew
report_cts -out_file $::results/6_cts_sram_tree.rpt
set_dont_touch [$macro_root getName]
detailed_placement

# ----------------------------------------------------------------------------
# Constraints at the built tree
# ----------------------------------------------------------------------------
# Port delays count from the registers' mean clock arrival from here on,
# and the macro clocks arrive through their own tree.
set ::clock_tree_built 1
unset_clock_latency [macro_clock_pins]
estimate_parasitics -placement
read_flow_constraints

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
estimate_parasitics -placement
repair_setup
repair_hold
detailed_placement
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_timing_summary $::results/6_cts_timing.rpt
write_clock_report   $::results/6_cts_clocks.rpt {clk_acq clk_fe} {slow fast}

report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $::results/6_cts_setup_slow.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -sort_by_slack -digits 3 > $::results/6_cts_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 3 > $::results/6_cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::results/6_cts_electrical.rpt
report_design_area > $::results/6_cts_area.rpt

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
save_stage 6_cts

