# ============================================================================
# straps.tcl : supply straps and via stacks over the hot tiles
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

set strap_layer [$tech findLayer $::eco_strap_layer]
set band_layer  [$tech findLayer $::eco_band_layer]
set rail_layer  [$tech findLayer $::eco_rail_layer]

# Every shape that the stage adds, as {layer xMin yMin xMax yMax}, for the
# search of the signal wires that it crosses.
set ::eco_added_shapes {}
set ::eco_added_counts [dict create straps 0 band_straps 0 band_segments 0 stacks 0 stack_bars 0 crossing_vias 0]

# ----------------------------------------------------------------------------
# Hot region
# ----------------------------------------------------------------------------
# The x spans of the hot tiles of both rails, in um.
set hot_spans {}
set stream [open $::eco_hot_tiles]
foreach line [split [read $stream] "\n"] {
  if {[string match "#*" $line] || [llength $line] != 6} continue
  lassign $line rail x0 y0 x1 y1
  lappend hot_spans [list $x0 $x1]
}
close $stream
if {![llength $hot_spans]} {
  error "no hot tile in $::eco_hot_tiles"
}

# ----------------------------------------------------------------------------
# Frozen grid
# ----------------------------------------------------------------------------
# Wires of a supply net on one layer and of one shape type, as boxes.
proc supply_boxes {net_name layer shape_type} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] eq $shape_type} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# A via's boxes on its metal layers, placed at x y.
proc via_metal_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

proc via_box_on {via layer} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

# The vias of the frozen grid on each net, by place.
set via_places {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        set via [$box getBlockVia]
        dict lappend via_places $net_name [list $via [$via getBottomLayer] {*}[$box getViaXY]]
      }
    }
  }
}

# The rail stack: the vias from the rail layer up to the strap layer that
# stand at one place of the frozen grid, bottom first, taken where the
# commonest rail via stands.
set rail_vias   [dict create]
set rail_places [dict create]
foreach entry [dict get $via_places VDD] {
  lassign $entry via bottom x y
  if {$bottom eq $rail_layer} {
    dict incr rail_vias [$via getName]
    dict lappend rail_places [$via getName] [list $x $y]
  }
}
set commonest [lindex [lsort -stride 2 -index 1 -integer -decreasing $rail_vias] 0]
lassign [lindex [dict get $rail_places $commonest] 0] rail_x rail_y
set stack {}
foreach entry [dict get $via_places VDD] {
  lassign $entry via bottom x y
  if {$x == $rail_x && $y == $rail_y} {
    lappend stack [list [$bottom getRoutingLevel] $via]
  }
}
set stack [lmap entry [lsort -integer -index 0 $stack] {lindex $entry 1}]
set top_via [lindex $stack end]
if {[$top_via getTopLayer] ne $strap_layer} {
  error "no rail stack from $::eco_rail_layer to $::eco_strap_layer in the frozen grid"
}
set pad_width 0
foreach via [lrange $stack 0 end-1] {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "ROUTING"} {
      set pad_width [expr {max($pad_width, [$box getDX])}]
    }
  }
}

# Stacks beside the middle of a strap stop on the band layer, where a bar
# as high as the top via's lower metal joins them to the middle stack, so
# that every via to the strap stands on its middle line. Side vias to the
# strap split it, in the sign-off analysis, into narrow strips that read as
# far more resistive than the strap is.
set bar_height [expr {[lindex [via_box_on $top_via $band_layer] 3] - [lindex [via_box_on $top_via $band_layer] 1]}]

# Cuts of the frozen grid and of the added vias, binned by layer, so that
# an added via can keep its cut spacing to all of them.
set cut_bin [expr {10 * $dbu}]
set cut_bins [dict create]

proc via_cuts {via x y} {
  set cuts {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      lappend cuts [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $cuts
}

proc register_cuts {via x y} {
  foreach cut [via_cuts $via $x $y] {
    lassign $cut layer x0 y0
    dict lappend ::cut_bins "[$layer getName],[expr {$x0 / $::cut_bin}],[expr {$y0 / $::cut_bin}]" [lrange $cut 1 end]
  }
}

proc cuts_clear {via x y} {
  foreach cut [via_cuts $via $x $y] {
    lassign $cut layer x0 y0 x1 y1
    set margin [$layer getSpacing]
    for {set column [expr {($x0 - $margin) / $::cut_bin}]} {$column <= ($x1 + $margin) / $::cut_bin} {incr column} {
      for {set row [expr {($y0 - $margin) / $::cut_bin}]} {$row <= ($y1 + $margin) / $::cut_bin} {incr row} {
        if {![dict exists $::cut_bins "[$layer getName],$column,$row"]} continue
        foreach box [dict get $::cut_bins "[$layer getName],$column,$row"] {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 < $x1 + $margin && $bx1 > $x0 - $margin && $by0 < $y1 + $margin && $by1 > $y0 - $margin} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

dict for {net_name entries} $via_places {
  foreach entry $entries {
    lassign $entry via bottom x y
    register_cuts $via $x $y
  }
}

# The via between a strap and a band strap of the given height.
proc crossing_via {band_height strap_width} {
  foreach entry [concat {*}[dict values $::via_places]] {
    set via [lindex $entry 0]
    if {[$via getBottomLayer] ne $::band_layer || [$via getTopLayer] ne $::strap_layer} continue
    set band  [via_box_on $via $::band_layer]
    set strap [via_box_on $via $::strap_layer]
    if {[lindex $band 3] - [lindex $band 1] == $band_height && [lindex $strap 2] - [lindex $strap 0] == $strap_width} {
      return $via
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# New shapes
# ----------------------------------------------------------------------------
foreach net_name {VDD VSS} {
  set eco_wire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}

proc add_box {net_name layer x0 y0 x1 y1} {
  odb::dbSBox_create $::eco_wire($net_name) $layer $x0 $y0 $x1 $y1 STRIPE
  lappend ::eco_added_shapes [list $layer $x0 $y0 $x1 $y1]
}

proc add_via {net_name via x y} {
  odb::dbSBox_create $::eco_wire($net_name) $via $x $y STRIPE
  register_cuts $via $x $y
  foreach box [via_metal_boxes $via $x $y] {
    lappend ::eco_added_shapes $box
  }
}

# A stack goes in only where all its cuts keep their spacing.
proc add_stack {net_name vias x y} {
  foreach via $vias {
    if {![cuts_clear $via $x $y]} {
      return 0
    }
  }
  foreach via $vias {
    add_via $net_name $via $x $y
  }
  dict incr ::eco_added_counts stacks
  return 1
}

# ----------------------------------------------------------------------------
# Region and strap pitch
# ----------------------------------------------------------------------------
set straps {}
foreach net_name {VDD VSS} {
  foreach box [supply_boxes $net_name $strap_layer STRIPE] {
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 > $x1 - $x0} {
      lappend straps [list [expr {($x0 + $x1) / 2}] $net_name $x0 $y0 $x1 $y1]
    }
  }
}
set straps [lsort -integer -index 0 $straps]

set centres [lmap strap $straps {if {[lindex $strap 1] ne "VDD"} continue; lindex $strap 0}]
set steps {}
foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
  lappend steps [expr {$right - $left}]
}
set strap_pitch [lindex [lsort -integer $steps] [expr {[llength $steps] / 2}]]
set strap_width [expr {[lindex $straps 0 4] - [lindex $straps 0 2]}]

# Each hot tile, grown by the setting's strap pitches on each side, belongs
# to a region, and regions that meet are joined.
set reach   [expr {round($::eco_reach_pitches * $strap_pitch)}]
set regions {}
foreach span [lsort -real -index 0 $hot_spans] {
  set x0 [expr {round([lindex $span 0] * $dbu) - $reach}]
  set x1 [expr {round([lindex $span 1] * $dbu) + $reach}]
  if {[llength $regions] && $x0 <= [lindex $regions end 1]} {
    lset regions end 1 [expr {max([lindex $regions end 1], $x1)}]
  } else {
    lappend regions [list $x0 $x1]
  }
}
set region_x0 [lindex $regions 0 0]
set region_x1 [lindex $regions end 1]

# the region that holds all the given x, or none
proc region_of {args} {
  foreach region $::regions {
    lassign $region x0 x1
    set inside 1
    foreach x $args {
      if {$x < $x0 || $x > $x1} {
        set inside 0
      }
    }
    if {$inside} {
      return $region
    }
  }
  return ""
}

puts "straps: strap pitch [um $strap_pitch] um, regions [join [lmap region $regions {format "x %.1f to %.1f um" [um [lindex $region 0]] [um [lindex $region 1]]}] {, }]"

# ----------------------------------------------------------------------------
# Straps between the frozen ones
# ----------------------------------------------------------------------------
# Each gap between two neighbouring straps of the region gets one strap of
# the western strap's net, so both nets keep their share of straps.
set spacing   [$strap_layer getSpacing]
set new_straps {}
foreach west [lrange $straps 0 end-1] east [lrange $straps 1 end] {
  lassign $west west_x net_name _ west_y0 _ west_y1
  lassign $east east_x _ _ east_y0 _ east_y1
  if {[region_of $west_x $east_x] eq ""} continue
  if {($east_x - $west_x) / 2 - $strap_width < $spacing} continue
  set x [expr {($west_x + $east_x) / 20 * 10}]
  set y0 [expr {max($west_y0, $east_y0)}]
  set y1 [expr {min($west_y1, $east_y1)}]
  add_box $net_name $strap_layer [expr {$x - $strap_width / 2}] $y0 [expr {$x + $strap_width / 2}] $y1
  lappend new_straps [list $x $net_name [expr {$x - $strap_width / 2}] $y0 [expr {$x + $strap_width / 2}] $y1]
  dict incr ::eco_added_counts straps
}

# ----------------------------------------------------------------------------
# Metal5 straps where the global route leaves tracks free
# ----------------------------------------------------------------------------
# Demand is the count of signal guides on the layer in each gcell, and
# supply its tracks less the router's adjustment of the layer and less the
# supply wires already in it.
set grid      [$block getGCellGrid]
set columns   [$grid getGridX]
set rows      [$grid getGridY]
set gcell_x   [expr {[lindex $columns 1] - [lindex $columns 0]}]
set gcell_y   [expr {[lindex $rows 1] - [lindex $rows 0]}]
set track_pitch [$band_layer getPitch]
set adjustment  [expr {[dict exists $::route_adjustments $::eco_band_layer] ? [dict get $::route_adjustments $::eco_band_layer] : 0.0}]

proc gcell_of {value origin size} {
  expr {($value - $origin) / $size}
}

set demand [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $band_layer} continue
    set box [$guide getBox]
    if {[$box xMax] <= $region_x0 || [$box xMin] >= $region_x1} continue
    set first_column [gcell_of [expr {max([$box xMin], $region_x0)}] [lindex $columns 0] $gcell_x]
    set last_column  [gcell_of [expr {min([$box xMax], $region_x1) - 1}] [lindex $columns 0] $gcell_x]
    set first_row    [gcell_of [$box yMin] [lindex $rows 0] $gcell_y]
    set last_row     [gcell_of [expr {[$box yMax] - 1}] [lindex $rows 0] $gcell_y]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      for {set column $first_column} {$column <= $last_column} {incr column} {
        dict incr demand "$column,$row"
      }
    }
  }
}

set band_boxes {}
foreach net_name {VDD VSS} {
  dict set frozen_band $net_name [supply_boxes $net_name $band_layer STRIPE]
  lappend band_boxes {*}[dict get $frozen_band $net_name]
}
set band_height [tcl::mathfunc::min {*}[lmap box $band_boxes {expr {[lindex $box 3] - [lindex $box 1]}}]]
set band_via    [crossing_via $band_height $strap_width]
if {$band_via eq ""} {
  error "no via from a $::eco_band_layer strap of [um $band_height] um to $::eco_strap_layer in the frozen grid"
}

# supply tracks taken in each gcell row
set taken [dict create]
foreach box $band_boxes {
  lassign $box x0 y0 x1 y1
  if {$x1 <= $region_x0 || $x0 >= $region_x1} continue
  for {set row [gcell_of $y0 [lindex $rows 0] $gcell_y]} {$row <= [gcell_of [expr {$y1 - 1}] [lindex $rows 0] $gcell_y]} {incr row} {
    dict incr taken $row [expr {int(ceil(($y1 - $y0 + 2.0 * [$band_layer getSpacing]) / $track_pitch))}]
  }
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($::macro_halo * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0}
}

# The crossings of a band strap: the same-net straps of a region, frozen
# and new.
proc band_crossings {net_name region} {
  set crossings {}
  foreach strap [concat $::straps $::new_straps] {
    lassign $strap x strap_net
    if {$strap_net eq $net_name && [region_of $x] eq $region} {
      lappend crossings $x
    }
  }
  lsort -integer $crossings
}

set strap_tracks [expr {int(ceil(($band_height + 2.0 * [$band_layer getSpacing]) / $track_pitch))}]
set gcell_tracks [expr {$gcell_y / $track_pitch}]
set least_gap    [expr {round($strap_tracks * $track_pitch / $::eco_band_share)}]
set last_y       {}
set band_length  0
set band_rows    {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend band_rows [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each row goes to the net with the shorter new band straps so far, or to
# the other where the first finds no free segment.
set net_length [dict create VDD 0 VSS 0]
foreach y [lsort -integer -unique $band_rows] {
  set y0 [expr {$y - $band_height / 2}]
  set y1 [expr {$y + $band_height / 2}]
  if {$last_y ne "" && $y - $last_y < $least_gap} continue
  set row_index [gcell_of $y [lindex $rows 0] $gcell_y]
  set supply [expr {$gcell_tracks * (1.0 - $adjustment) - ([dict exists $taken $row_index] ? [dict get $taken $row_index] : 0)}]

  set nets [expr {[dict get $net_length VDD] <= [dict get $net_length VSS] ? {VDD VSS} : {VSS VDD}}]
  foreach net_name $nets {
    # free segments from each crossing of a same-net strap to the next
    set segments {}
    foreach region $regions {
      set crossings [band_crossings $net_name $region]
      foreach west [lrange $crossings 0 end-1] east [lrange $crossings 1 end] {
        set x0 [expr {$west - $strap_width / 2}]
        set x1 [expr {$east + $strap_width / 2}]
        set clear 1
        foreach box [concat $macro_boxes $band_boxes] {
          if {[overlaps $box $x0 [expr {$y0 - $least_gap / 2}] $x1 [expr {$y1 + $least_gap / 2}]]} {
            set clear 0
            break
          }
        }
        for {set column [gcell_of $x0 [lindex $columns 0] $gcell_x]} {$clear && $column <= [gcell_of [expr {$x1 - 1}] [lindex $columns 0] $gcell_x]} {incr column} {
          set used [expr {[dict exists $demand "$column,$row_index"] ? [dict get $demand "$column,$row_index"] : 0}]
          if {$used + $strap_tracks > $supply} {
            set clear 0
          }
        }
        if {$clear} {
          lappend segments [list $west $east $x0 $x1]
        }
      }
    }
    if {[llength $segments]} break
  }
  if {![llength $segments]} continue

  set last_via {}
  foreach segment $segments {
    lassign $segment west east x0 x1
    add_box $net_name $band_layer $x0 $y0 $x1 $y1
    foreach x [list $west $east] {
      if {$x ne $last_via} {
        add_via $net_name $band_via $x $y
        dict incr ::eco_added_counts crossing_vias
      }
    }
    set last_via $east
    lappend band_boxes [list $x0 $y0 $x1 $y1]
    dict incr ::eco_added_counts band_segments
    dict incr net_length $net_name [expr {$x1 - $x0}]
    set band_length [expr {$band_length + $x1 - $x0}]
  }
  dict incr ::eco_added_counts band_straps
  set last_y $y
}

# ----------------------------------------------------------------------------
# Vias from the new straps down
# ----------------------------------------------------------------------------
# Every new strap meets the frozen band and macro straps of its net with the
# via that the frozen grid uses for that crossing. The new band straps have
# their vias already.
foreach strap $new_straps {
  lassign $strap x net_name _ strap_y0 _ strap_y1
  foreach box [dict get $frozen_band $net_name] {
    lassign $box x0 y0 x1 y1
    if {$x0 > $x - $strap_width / 2 || $x1 < $x + $strap_width / 2 || $y0 < $strap_y0 || $y1 > $strap_y1} continue
    set via [crossing_via [expr {$y1 - $y0}] $strap_width]
    if {$via eq ""} {
      error "no via for a [um [expr {$y1 - $y0}]] um $::eco_band_layer strap under $::eco_strap_layer in the frozen grid"
    }
    add_via $net_name $via $x [expr {($y0 + $y1) / 2}]
    dict incr ::eco_added_counts crossing_vias
  }
}

# ----------------------------------------------------------------------------
# Rail stacks
# ----------------------------------------------------------------------------
# Each crossing of a rail with a strap of its net in the region gets the
# stacks of the setting, spread across the strap. The middle one is the
# frozen stack where one stands.
set frozen_stacks [dict create]
dict for {net_name entries} $via_places {
  foreach entry $entries {
    lassign $entry via bottom x y
    if {$bottom eq $rail_layer} {
      dict set frozen_stacks "$x,$y" 1
    }
  }
}

set offsets {}
if {$::eco_stack_columns > 1} {
  set column_reach [expr {$strap_width / 2 - $pad_width / 2}]
  set step  [expr {2.0 * $column_reach / ($::eco_stack_columns - 1)}]
  for {set column 0} {$column < $::eco_stack_columns} {incr column} {
    set offset [expr {round((-$column_reach + $column * $step) / 10.0) * 10}]
    if {$offset != 0} {
      lappend offsets $offset
    }
  }
}
set lower_stack [lrange $stack 0 end-1]

foreach net_name {VDD VSS} {
  set rails [supply_boxes $net_name $rail_layer FOLLOWPIN]
  foreach strap [concat $straps $new_straps] {
    lassign $strap x strap_net _ strap_y0 _ strap_y1
    if {$strap_net ne $net_name || [region_of $x] eq ""} continue
    foreach rail $rails {
      lassign $rail x0 y0 x1 y1
      set y [expr {($y0 + $y1) / 2}]
      if {$y < $strap_y0 || $y > $strap_y1} continue
      if {$x - $pad_width / 2 < $x0 || $x + $pad_width / 2 > $x1} continue
      if {![dict exists $frozen_stacks "$x,$y"] && ![add_stack $net_name $stack $x $y]} continue

      set sides {}
      foreach offset $offsets {
        set side_x [expr {$x + $offset}]
        if {$side_x - $pad_width / 2 < $x0 || $side_x + $pad_width / 2 > $x1} continue
        if {[add_stack $net_name $lower_stack $side_x $y]} {
          lappend sides $side_x
        }
      }
      if {[llength $sides]} {
        set bar_x0 [expr {min($x, [tcl::mathfunc::min {*}$sides]) - $pad_width / 2}]
        set bar_x1 [expr {max($x, [tcl::mathfunc::max {*}$sides]) + $pad_width / 2}]
        add_box $net_name $band_layer $bar_x0 [expr {$y - $bar_height / 2}] $bar_x1 [expr {$y + $bar_height / 2}]
        dict incr ::eco_added_counts stack_bars
      }
    }
  }
}

# Share of the region's track length on the band layer that the new straps
# take, where each takes its width and spacing in tracks.
set core [$block getCoreArea]
set region_width 0
foreach region $regions {
  incr region_width [expr {[lindex $region 1] - [lindex $region 0]}]
}
set region_tracks [expr {double($region_width) * [$core dy] / $track_pitch}]
dict set ::eco_added_counts band_tracks $strap_tracks
dict set ::eco_added_counts band_length_um [format %.0f [um $band_length]]
dict set ::eco_added_counts band_share_pct [format %.2f [expr {100.0 * $band_length * $strap_tracks / $region_tracks}]]

puts "straps: added [dict get $::eco_added_counts straps] $::eco_strap_layer straps,\
  [dict get $::eco_added_counts band_straps] $::eco_band_layer straps in [dict get $::eco_added_counts band_segments] segments\
  ([format %.0f [um $band_length]] um, [dict get $::eco_added_counts band_share_pct]% of the region's tracks),\
  [dict get $::eco_added_counts stacks] rail stacks and [dict get $::eco_added_counts crossing_vias] crossing vias"
