# ============================================================================
# util_check.tcl : utilization at floorplan and as laid out
# ============================================================================

source flow/common.tcl
set_thread_count 4

# The specification's starting utilization. The core is rounded up to whole
# sites and rows, one row being about 0.2 points here, so half a point is
# allowed.
set specified_utilization 52.0
set rounding_allowance    0.5

read_physical_views
read_def $env(UTIL_DEF)

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
  error "no core in $env(UTIL_DEF)"
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Fill and decap cells are not counted, as sign-off counts utilization.
proc counted {master} {
  expr {[$master getType] ne "CORE_SPACER" && ![string match *decap* [$master getName]] && ![string match *fill* [$master getName]]}
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
set macro_area 0.0
set cell_area  0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![counted $master]} continue
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed in $env(UTIL_DEF)"
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count
  }
}
set layout_utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The floorplan sizes the core from the synthesized cells, before scan flops
# and repair, so their area is read from the synthesis DEF.
set file [open $env(UTIL_SYNTH_DEF)]
set declared  -1
set found     0
set synthesized_area 0.0
set inside    0
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
    set inside 1
    continue
  }
  if {!$inside} continue
  if {[regexp {^END COMPONENTS} $line]} break
  if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no view of $master_name, the master of $name"
    }
    if {[counted $master]} {
      set synthesized_area [expr {$synthesized_area + [master_area $master]}]
    }
    incr found
  }
}
close $file
if {$declared < 0 || $found != $declared} {
  error "$env(UTIL_SYNTH_DEF): $found components read of $declared declared"
}
set floorplan_utilization [expr {100.0 * $synthesized_area / $core_area}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $env(UTIL_REPORT) w]
puts $report [format "%-34s %12.1f um2" "core area"                     $core_area]
puts $report [format "%-34s %12.1f um2" "macro area"                    $macro_area]
puts $report [format "%-34s %12.1f um2" "synthesized cells and macros"  $synthesized_area]
puts $report [format "%-34s %12.1f um2" "cells as laid out ($cell_count)" $cell_area]
puts $report [format "%-34s %12.1f %%"  "utilization at floorplan"      $floorplan_utilization]
puts $report [format "%-34s %12.1f %%"  "utilization as laid out"       $layout_utilization]

set failed [expr {abs($floorplan_utilization - $specified_utilization) > $rounding_allowance}]
puts $report [format "%s util: %.1f%% at floorplan against the specification's %.0f%%, %.1f%% as laid out" \
  [expr {$failed ? "FAIL" : "PASS"}] $floorplan_utilization $specified_utilization $layout_utilization]
close $report

if {$failed} {
  exit 1
}
