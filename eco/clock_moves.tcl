# ============================================================================
# clock_moves.tcl : clock cells moved out of the hot tiles
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The worse of the two rails' drops in each tile, and the hot tiles.
set tile_drop [dict create]
set stream [open $::eco_tile_map]
foreach line [split [read $stream] "\n"] {
  if {[string match "#*" $line] || [llength $line] != 6} continue
  lassign $line x0 y0 x1 y1 vdd vss
  set tile_um [expr {$x1 - $x0}]
  dict set tile_drop "[expr {round($x0 / $tile_um)}],[expr {round($y0 / $tile_um)}]" [expr {max($vdd, $vss)}]
}
close $stream

set hot_tiles [dict create]
set stream [open $::eco_hot_tiles]
foreach line [split [read $stream] "\n"] {
  if {[string match "#*" $line] || [llength $line] != 6} continue
  lassign $line rail x0 y0
  dict set hot_tiles "[expr {round($x0 / $tile_um)}],[expr {round($y0 / $tile_um)}]" 1
}
close $stream

proc tile_of {x y} {
  list [expr {int(floor($x / $::tile_um))}] [expr {int(floor($y / $::tile_um))}]
}

# ----------------------------------------------------------------------------
# Clock cells in hot tiles
# ----------------------------------------------------------------------------
set claimed [dict create]
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

set clock_cells {}
set stream [open $::eco_clock_cells]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] != 4} continue
  set name [lindex $line 0]
  if {![dict exists $by_name $name]} {
    error "clock cell $name of $::eco_clock_cells is not in the layout"
  }
  lappend clock_cells [dict get $by_name $name]
}
close $stream

# Tiles over a macro or its halo take no cell.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [tile_of [expr {[um [$box xMin]] - $::macro_halo}] [expr {[um [$box yMin]] - $::macro_halo}]] column0 row0
  lassign [tile_of [expr {[um [$box xMax]] + $::macro_halo}] [expr {[um [$box yMax]] + $::macro_halo}]] column1 row1
  for {set column $column0} {$column <= $column1} {incr column} {
    for {set row $row0} {$row <= $row1} {incr row} {
      dict set claimed "$column,$row" 1
    }
  }
}

# Each cell takes the coolest tile within reach that no other moved cell
# has taken, the hottest cells first. Cells held by set_dont_touch, such as
# the clock trunk, stay.
set moves {}
set reach_tiles [expr {int(ceil($::eco_clock_reach / $tile_um))}]
set candidates {}
foreach inst $clock_cells {
  if {[$inst isDoNotTouch]} continue
  set box [$inst getBBox]
  lassign [tile_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] column row
  if {![dict exists $hot_tiles "$column,$row"]} continue
  lappend candidates [list [dict get $tile_drop "$column,$row"] $inst $column $row]
}

foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate drop inst column row
  set best_drop $drop
  set best {}
  for {set dx -$reach_tiles} {$dx <= $reach_tiles} {incr dx} {
    for {set dy -$reach_tiles} {$dy <= $reach_tiles} {incr dy} {
      if {hypot($dx, $dy) * $tile_um > $::eco_clock_reach} continue
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {![dict exists $tile_drop $key] || [dict exists $claimed $key]} continue
      if {[dict get $tile_drop $key] < $best_drop} {
        set best_drop [dict get $tile_drop $key]
        set best [list [expr {$column + $dx}] [expr {$row + $dy}]]
      }
    }
  }
  if {$best eq ""} continue
  lassign $best to_column to_row
  dict set claimed "$to_column,$to_row" 1
  set box [$inst getBBox]
  set x [expr {round(($to_column + 0.5) * $tile_um * $dbu) - [$box getDX] / 2}]
  set y [expr {round(($to_row + 0.5) * $tile_um * $dbu) - [$box getDY] / 2}]
  lappend moves [list $inst $x $y $drop $best_drop {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Moves and legalization
# ----------------------------------------------------------------------------
# Only the moved cells are free while the placer legalizes them; every
# other cell is locked where it stands and gets its status back after.
set statuses [dict create]
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    dict set statuses [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
set ::eco_moved_cells {}
set ::eco_moves $moves
foreach move $moves {
  lassign $move inst x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  lappend ::eco_moved_cells $inst
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}

set gain 0.0
foreach move $moves {
  set gain [expr {$gain + [lindex $move 3] - [lindex $move 4]}]
}
puts [format "clock moves: %d clock cells in hot tiles, %d moved, mean tile drop %.2f mV lower" \
  [llength $candidates] [llength $moves] [expr {[llength $moves] ? $gain / [llength $moves] : 0.0}]]
