# ============================================================================
# scan_tree.tcl : balanced buffer tree on scan_en
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sinks of the placement buffers
# ----------------------------------------------------------------------------
# Placement buffered scan_en for slew and fanout alone, into chains up to 24
# cells deep. Its buffers and inverters are taken out and every scan enable
# pin is joined to the port's net again.
set root_net [[$block findBTerm scan_en] getNet]
set sinks    {}
set old      {}
set pending  [list $root_net 0]

while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend old $inst
      lappend pending [[$inst findITerm X] getNet] $inverted
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend old $inst
      lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
    } else {
      if {$inverted} {
        error "scan tree: [$inst getName] takes scan_en inverted"
      }
      set box [$inst getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
}

foreach sink $sinks {
  set iterm [lindex $sink 2]
  $iterm disconnect
  $iterm connect $root_net
}
foreach inst $old {
  set output [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Each level cuts its loads in halves along the longer side of their box,
# each half a whole number of groups, until a group holds no more than the
# fanout limit, and drives each group from a buffer at its centre.
proc scan_tree_groups {loads} {
  if {[llength $loads] <= $::scan_tree_fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
  set groups [expr {([llength $loads] + $::scan_tree_fanout - 1) / $::scan_tree_fanout}]
  set half   [expr {$::scan_tree_fanout * ($groups / 2)}]
  concat [scan_tree_groups [lrange $sorted 0 $half-1]] [scan_tree_groups [lrange $sorted $half end]]
}

set loads $sinks
set level 0
while {[llength $loads] > 1} {
  set cell [lindex $::scan_tree_cells [expr {min($level, [llength $::scan_tree_cells] - 1)}]]
  set master [odb::dbDatabase_findMaster [ord::get_db] $cell]
  set next {}
  set index 0
  foreach group [scan_tree_groups $loads] {
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
    set net    [odb::dbNet_create $block "scan_enable_${level}_$index"]
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $root_net

    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "scan tree: level $level, [llength $next] buffers of $cell"
  set loads $next
  incr level
}
