# ============================================================================
# spare_cells.tcl : spare cell clusters for metal-only changes
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set pitch [expr {round($::spare_pitch * $dbu)}]

proc spare_master {name} {
  set master [odb::dbDatabase_findMaster [ord::get_db] $name]
  if {$master eq "NULL"} {
    error "spare cells: no cell $name"
  }
  return $master
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc register {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  expr {$cell ne "" && "setup" in [lmap arcs [$cell timing_arc_sets] { $arcs role }]}
}

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# Liberty's default fanout limit, which every cell shares, read at the
# first cell input of the block
set fanout 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
      set fanout [expr {int([sta::max_fanout_check_limit [sta::db_to_sta_pin $iterm] max])}]
      break
    }
  }
  if {$fanout} break
}
if {$fanout < 2} {
  error "spare cells: no fanout limit found"
}

set members {}
foreach {cell count} $::spare_mix {
  set master [spare_master $cell]
  regsub {^sg13g2_(.*)_\d+$} $cell {\1} kind
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list ${kind}_$index $master [llength [input_pins $master]]]
  }
}

# Each member takes all its inputs from one tie cell, so that each spare
# has a single tie net to cut in an ECO. Members are packed into tie cells
# largest first, up to the fanout limit.
set ties {}
foreach member [lsort -integer -decreasing -index 2 $members] {
  set inputs [lindex $member 2]
  set placed 0
  for {set tie 0} {$tie < [llength $ties]} {incr tie} {
    lassign [lindex $ties $tie] load group
    if {$load + $inputs <= $fanout} {
      lset ties $tie [list [expr {$load + $inputs}] [concat $group [list $member]]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend ties [list $inputs [list $member]]
  }
}

# Gates stand in one row, each tie cell ahead of its gates. The flops go
# in the row beside it.
set tie_master [spare_master $::spare_tie_cell]
set gate_row   {}
set flop_row   {}
set tie 0
foreach entry $ties {
  lappend gate_row [list tielo_$tie $tie_master $tie]
  foreach member [lindex $entry 1] {
    lassign $member name master
    if {[register $master]} {
      lappend flop_row [list $name $master $tie]
    } else {
      lappend gate_row [list $name $master $tie]
    }
  }
  incr tie
}
set gate_width [tcl::mathop::+ {*}[lmap cell $gate_row { [lindex $cell 1] getWidth }]]
set flop_width [tcl::mathop::+ 0 {*}[lmap cell $flop_row { [lindex $cell 1] getWidth }]]

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------
# The core is cut into columns at about the spare pitch. In each column the
# rows that reach into it are merged into stretches of free height, each of
# which gets clusters at about the same pitch. A stretch that only part of
# the column has, such as the pocket under a short macro, counts for the
# whole column, so that the pocket lies within reach of a cluster.
set columns      [expr {max(1, round(double([$core dx]) / $pitch))}]
set column_width [expr {double([$core dx]) / $columns}]
set rows         [$block getRows]

proc row_box {row} {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc stretches {rows} {
  set merged {}
  foreach row [lsort -integer -index 1 [lmap row $rows { row_box $row }]] {
    lassign $row x0 y0 x1 y1
    if {[llength $merged] && $y0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($y1, [lindex $merged end 1])}]
    } else {
      lappend merged [list $y0 $y1]
    }
  }
  return $merged
}

# Macros grown by the clearance, which keeps clusters out of the wiring
# that gathers at the macro pins
set clearance [expr {round($::spare_clearance * $dbu)}]
set keepouts  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                           [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

# The free place nearest the target that holds a cluster of the width
# within the span, on a site, as {row x}, or an empty list. The flop row
# beside it counts towards the clearance.
proc row_site {rows keepouts target_x target_y left right width} {
  set best {}
  foreach row $rows {
    lassign [row_box $row] x0 y0 x1 y1
    set site   [[$row getSite] getWidth]
    set height [expr {$y1 - $y0}]
    set free   [list [list [expr {max($x0, $left)}] [expr {min($x1, $right) - $width}]]]
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$ky0 >= $y1 + $height || $ky1 <= $y0 - $height} continue
      set parts {}
      foreach span $free {
        lassign $span low high
        if {$kx0 - $width > $low} {
          lappend parts [list $low [expr {min($high, $kx0 - $width)}]]
        }
        if {$kx1 < $high} {
          lappend parts [list [expr {max($low, $kx1)}] $high]
        }
      }
      set free $parts
    }
    foreach span $free {
      lassign $span low high
      set low  [expr {$x0 + int(ceil(double($low - $x0) / $site)) * $site}]
      set high [expr {$x0 + int(floor(double($high - $x0) / $site)) * $site}]
      if {$high < $low} continue
      set x [expr {$x0 + round(($target_x - $width / 2.0 - $x0) / $site) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      set distance [expr {hypot($x + $width / 2.0 - $target_x, ($y0 + $y1) / 2.0 - $target_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $row $x]
      }
    }
  }
  lrange $best 1 end
}

set sites {}
for {set column 0} {$column < $columns} {incr column} {
  set left  [expr {round([$core xMin] + $column * $column_width)}]
  set right [expr {round([$core xMin] + ($column + 1) * $column_width)}]
  set inside {}
  foreach row $rows {
    lassign [row_box $row] x0 y0 x1 y1
    if {$x0 < $right && $x1 > $left} {
      lappend inside $row
    }
  }
  foreach stretch [stretches $inside] {
    lassign $stretch low high
    set count [expr {max(1, round(double($high - $low) / $pitch))}]
    for {set index 0} {$index < $count} {incr index} {
      set y [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
      set site [row_site $inside $keepouts [expr {($left + $right) / 2.0}] $y $left $right $gate_width]
      if {![llength $site]} {
        error "spare cells: no row holds a cluster near ([um $left] to [um $right], [um $y]) um"
      }
      lappend sites $site
    }
  }
}
if {[llength $sites] != $::spare_clusters} {
  error "spare cells: the floorplan gives [llength $sites] cluster sites, the setting $::spare_clusters"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Gates and tie cells are fixed. The flops are only placed, since a fixed
# flop stops the clock tree builder. Every input is tied low, the clock
# pin included, which keeps the flops off the clock trees and the chains.
proc spare_row {cells row x prefix status} {
  foreach cell $cells {
    lassign $cell name master tie
    set inst [odb::dbInst_create [ord::get_db_block] $master ${prefix}_$name]
    if {$inst eq "NULL"} {
      error "spare cells: ${prefix}_$name exists already"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus $status
    set x [expr {$x + [$master getWidth]}]
    set net [[ord::get_db_block] findNet ${prefix}_tie_$tie]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] ${prefix}_tie_$tie]
    }
    set inputs [input_pins $master]
    foreach iterm [$inst getITerms] {
      set tie_output [expr {[$master getName] eq $::spare_tie_cell && [$iterm isOutputSignal]}]
      if {$tie_output || [[$iterm getMTerm] getName] in $inputs} {
        $iterm connect $net
      }
    }
  }
}

set cluster 0
foreach site $sites {
  lassign $site row x
  set prefix [format spare_%02d $cluster]
  spare_row $gate_row $row $x $prefix FIRM

  # the flops in the row above, or below at the top of a stretch
  lassign [row_box $row] x0 y0 x1 y1
  set beside {}
  foreach other $rows {
    lassign [row_box $other] ox0 oy0 ox1 oy1
    if {$ox0 <= $x && $ox1 >= $x + $flop_width && ($oy0 == $y1 || $oy1 == $y0)} {
      if {![llength $beside] || $oy0 == $y1} {
        set beside $other
      }
    }
  }
  if {![llength $beside]} {
    error "spare cells: no row beside cluster $cluster for its flops"
  }
  spare_row $flop_row $beside $x $prefix PLACED
  incr cluster
}

# Repair may neither resize, buffer nor remove them. The flag is set once
# every pin is connected, since a held cell's pins can't be connected.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set cells [expr {[llength $gate_row] - [llength $ties] + [llength $flop_row]}]
puts [format "spare cells: %d clusters of %d cells and %d tie cells, %d columns of %.1f um" \
  $cluster $cells [llength $ties] $columns [um $column_width]]
