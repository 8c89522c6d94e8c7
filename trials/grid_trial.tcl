# ============================================================================
# grid_trial.tcl : one trial grid on a copy of a layout
# ============================================================================

source flow/common.tcl
source trials/grid_candidates.tcl

set candidate $env(GRID_TRIAL_CANDIDATE)
if {![dict exists $::grid_candidates $candidate]} {
  error "no grid candidate $candidate in trials/grid_candidates.tcl"
}
set trial [dict merge $::grid_candidate_defaults [dict get $::grid_candidates $candidate]]

read_db $env(GRID_TRIAL_INPUT)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set top_layer  [$tech findLayer TopMetal1]
set band_layer [$tech findLayer Metal5]
set rail_layer [$tech findLayer Metal1]

# ----------------------------------------------------------------------------
# Frozen grid
# ----------------------------------------------------------------------------
# Wires of a supply net on one layer, as boxes.
proc supply_boxes {net_name layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc vertical {box} {
  lassign $box x0 y0 x1 y1
  expr {$y1 - $y0 > $x1 - $x0}
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0}
}

# The taps, as {net x y} in database units.
set taps {}
set stream [open $env(GRID_TRIAL_TAPS)]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net_name places]} continue
  foreach {- x y} [regexp -all -inline {\["TopMetal1",\s*([-0-9.]+),\s*([-0-9.]+)\]} $places] {
    lappend taps [list $net_name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
close $stream
if {[llength $taps] != 10} {
  error "[llength $taps] taps in $env(GRID_TRIAL_TAPS), not ten"
}

# The strap under each tap.
foreach tap $taps {
  lassign $tap net_name x y
  set found {}
  foreach box [supply_boxes $net_name $top_layer] {
    lassign $box x0 y0 x1 y1
    if {[vertical $box] && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
      set found $box
    }
  }
  if {$found eq ""} {
    error "no $net_name strap on TopMetal1 under the tap at ([um $x], [um $y])"
  }
  dict set tap_straps "$net_name,$x" $found
}

# The via stack from a rail to TopMetal1, bottom first, and the via from a
# band strap of each height to a strap, as the frozen grid has them.
set places [dict create]
set crossing_vias [dict create]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
    set via [$box getBlockVia]
    dict lappend places [$box getViaXY] $via
    if {[$via getBottomLayer] eq $band_layer && [$via getTopLayer] eq $top_layer} {
      foreach part [$via getBoxes] {
        if {[$part getTechLayer] eq $band_layer} {
          dict set crossing_vias [$part getDY] $via
        }
      }
    }
  }
}
set rail_stack {}
dict for {place vias} $places {
  set levels [lsort -integer -index 0 [lmap via $vias {list [[$via getBottomLayer] getRoutingLevel] $via}]]
  if {[[lindex $levels 0 1] getBottomLayer] eq $rail_layer && [[lindex $levels end 1] getTopLayer] eq $top_layer} {
    set rail_stack [lmap level $levels {lindex $level 1}]
    break
  }
}
if {![llength $rail_stack]} {
  error "no rail stack from Metal1 to TopMetal1 in the frozen grid"
}

# ----------------------------------------------------------------------------
# New shapes
# ----------------------------------------------------------------------------
foreach net_name {VDD VSS} {
  set trial_wire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set counts [dict create top_straps 0 band_straps 0 band_um 0.0 band_track_um 0.0 crossing_vias 0 stacks 0 stitches 0]

proc add_box {net_name layer x0 y0 x1 y1} {
  odb::dbSBox_create $::trial_wire($net_name) $layer $x0 $y0 $x1 $y1 STRIPE
}

proc add_via {net_name via x y} {
  odb::dbSBox_create $::trial_wire($net_name) $via $x $y STRIPE
}

# ----------------------------------------------------------------------------
# Wider straps under the taps
# ----------------------------------------------------------------------------
# The wider strap lies over the frozen one, which keeps its vias.
set tap_width [expr {round([dict get $trial tap_width] * $dbu)}]
set tap_reach [expr {round([dict get $trial tap_reach] * $dbu)}]
set top_spacing [$top_layer getSpacing]
foreach tap $taps {
  lassign $tap net_name x y
  lassign [dict get $tap_straps "$net_name,$x"] x0 y0 x1 y1
  if {$tap_width <= $x1 - $x0} continue
  if {$tap_reach > 0} {
    set y0 [expr {max($y0, $y - $tap_reach)}]
    set y1 [expr {min($y1, $y + $tap_reach)}]
  }
  set x0 [expr {$x - $tap_width / 2}]
  set x1 [expr {$x + $tap_width / 2}]
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  foreach box [supply_boxes $other $top_layer] {
    if {[overlaps $box [expr {$x0 - $top_spacing}] $y0 [expr {$x1 + $top_spacing}] $y1]} {
      error "a $net_name tap strap of [um $tap_width] um at x = [um $x] um comes within the spacing of $other"
    }
  }
  add_box $net_name $top_layer $x0 $y0 $x1 $y1
  dict incr counts top_straps
}

# ----------------------------------------------------------------------------
# Metal5 straps beside the taps
# ----------------------------------------------------------------------------
# The rows nearest each tap's centerline take the new straps, the nets in
# turn. A row that holds a Metal5 strap already counts for its net, and a
# row near any other Metal5 shape or a macro is passed over.
set band_rows  [dict get $trial m5_rows]
set band_span  [expr {round([dict get $trial m5_span] * $dbu)}]
set band_width [expr {round([dict get $trial m5_width] * $dbu)}]
set band_spacing [$band_layer getSpacing]
set band_pitch   [$band_layer getPitch]
set band_tracks  [expr {int(ceil(($band_width + 2.0 * $band_spacing) / $band_pitch))}]

foreach net_name {VDD VSS} {
  dict set band_boxes $net_name [supply_boxes $net_name $band_layer]
  dict set top_straps $net_name [lsort -integer -unique [lmap box [supply_boxes $net_name $top_layer] {
    if {![vertical $box]} continue
    expr {([lindex $box 0] + [lindex $box 2]) / 2}
  }]]
}

if {$band_rows > 0} {
  if {![dict exists $crossing_vias $band_width]} {
    error "no via from a Metal5 strap of [um $band_width] um to TopMetal1 in the frozen grid"
  }
  set crossing_via [dict get $crossing_vias $band_width]

  set row_middles {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_middles [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set row_middles [lsort -integer -unique $row_middles]

  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [expr {round($::macro_halo * $dbu)}]
      lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  # the taps in pairs, each VDD tap with the VSS tap nearest to it
  foreach tap $taps {
    lassign $tap net_name x y
    if {$net_name ne "VDD"} continue
    set partner {}
    foreach other $taps {
      if {[lindex $other 0] eq "VSS" && ($partner eq "" || abs([lindex $other 1] - $x) < abs([lindex $partner 1] - $x))} {
        set partner $other
      }
    }
    set pair [dict create VDD $x VSS [lindex $partner 1]]
    set window_x0 [expr {min($x, [lindex $partner 1]) - $band_span - 5 * $dbu}]
    set window_x1 [expr {max($x, [lindex $partner 1]) + $band_span + 5 * $dbu}]

    set have [dict create VDD 0 VSS 0]
    set turn VSS
    foreach middle [lsort -command [list apply {{center a b} {expr {abs($a - $center) - abs($b - $center)}}} $y] $row_middles] {
      if {[dict get $have VDD] >= $band_rows && [dict get $have VSS] >= $band_rows} break
      set y0 [expr {$middle - $band_width / 2}]
      set y1 [expr {$middle + $band_width / 2}]

      set owner {}
      set blocked 0
      foreach shape_net {VDD VSS} {
        foreach box [dict get $band_boxes $shape_net] {
          if {[overlaps $box $window_x0 [expr {$y0 - $band_spacing}] $window_x1 [expr {$y1 + $band_spacing}]]} {
            set blocked 1
            if {[lindex $box 3] - [lindex $box 1] >= $band_width} {
              set owner $shape_net
            }
          }
        }
      }
      foreach box $macro_boxes {
        if {[overlaps $box $window_x0 $y0 $window_x1 $y1]} {
          set blocked 1
        }
      }
      if {$owner ne ""} {
        dict incr have $owner
        continue
      }
      if {$blocked} continue

      set net_name $turn
      if {[dict get $have $net_name] >= $band_rows} {
        set net_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
      }
      set turn [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
      # the strap ends on the far edges of the straps at its reach
      set strap_x [dict get $pair $net_name]
      set x0 [expr {$strap_x - $band_span - 5 * $dbu}]
      set x1 [expr {$strap_x + $band_span + 5 * $dbu}]
      add_box $net_name $band_layer $x0 $y0 $x1 $y1
      dict lappend band_boxes $net_name [list $x0 $y0 $x1 $y1]
      dict incr counts band_straps
      dict set counts band_um [expr {[dict get $counts band_um] + [um [expr {$x1 - $x0}]]}]
      dict set counts band_track_um [expr {[dict get $counts band_track_um] + $band_tracks * [um [expr {$x1 - $x0}]]}]
      dict incr have $net_name

      # a via at each crossing with a strap of the same net
      foreach strap_x [dict get $top_straps $net_name] {
        if {$strap_x - 5 * $dbu < $x0 || $strap_x + 5 * $dbu > $x1} continue
        add_via $net_name $crossing_via $strap_x $middle
        dict incr counts crossing_vias
      }
    }
    if {[dict get $have VDD] < $band_rows || [dict get $have VSS] < $band_rows} {
      error "found rows for only [dict get $have VDD] VDD and [dict get $have VSS] VSS straps beside the tap at x = [um $x] um"
    }
  }
}

# ----------------------------------------------------------------------------
# Rail stacks beside the middle of the tap straps
# ----------------------------------------------------------------------------
set stack_offsets [lmap offset [dict get $trial stack_offsets] {expr {round($offset * $dbu)}}]
if {[llength $stack_offsets]} {
  foreach tap $taps {
    lassign $tap net_name x y
    lassign [dict get $tap_straps "$net_name,$x"] - strap_y0 - strap_y1
    foreach rail [supply_boxes $net_name $rail_layer] {
      lassign $rail x0 y0 x1 y1
      set middle [expr {($y0 + $y1) / 2}]
      if {$middle < $strap_y0 || $middle > $strap_y1} continue
      if {$tap_reach > 0 && abs($middle - $y) > $tap_reach} continue
      foreach offset $stack_offsets {
        if {$x + $offset < $x0 || $x + $offset > $x1} continue
        foreach via $rail_stack {
          add_via $net_name $via [expr {$x + $offset}] $middle
        }
        dict incr counts stacks
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Rails doubled on Metal5
# ----------------------------------------------------------------------------
# The rails of each net nearest the tap's centerline get a Metal5 strap of
# the band's width over them, from the tap strap to stitch_span each way,
# joined to the rail by the lower vias of the rail stack every
# stitch_pitch, clear of the stacks under the straps.
set stitch_rails [dict get $trial stitch_rails]
set stitch_span  [expr {round([dict get $trial stitch_span] * $dbu)}]
set stitch_pitch [expr {round([dict get $trial stitch_pitch] * $dbu)}]
set lower_stack  [lrange $rail_stack 0 end-1]
if {$stitch_rails > 0} {
  foreach tap $taps {
    lassign $tap net_name x y
    set rails {}
    foreach rail [supply_boxes $net_name $rail_layer] {
      lassign $rail x0 y0 x1 y1
      if {$x0 <= $x - $stitch_span && $x1 >= $x + $stitch_span} {
        lappend rails [expr {($y0 + $y1) / 2}]
      }
    }
    set rails [lsort -command [list apply {{center a b} {expr {abs($a - $center) - abs($b - $center)}}} $y] [lsort -integer -unique $rails]]
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set x0 [expr {$x - $stitch_span}]
    set x1 [expr {$x + $stitch_span}]
    set doubled 0
    foreach middle $rails {
      if {$doubled == $stitch_rails} break
      set y0 [expr {$middle - $band_width / 2 - $band_spacing}]
      set y1 [expr {$middle + $band_width / 2 + $band_spacing}]
      set blocked 0
      foreach box [dict get $band_boxes $other] {
        if {[overlaps $box $x0 $y0 $x1 $y1]} {
          set blocked 1
          break
        }
      }
      if {$blocked} continue
      incr doubled
      add_box $net_name $band_layer $x0 [expr {$middle - $band_width / 2}] $x1 [expr {$middle + $band_width / 2}]
      dict incr counts band_straps
      dict set counts band_um [expr {[dict get $counts band_um] + [um [expr {$x1 - $x0}]]}]
      dict set counts band_track_um [expr {[dict get $counts band_track_um] + $band_tracks * [um [expr {$x1 - $x0}]]}]
      for {set stitch_x [expr {$x0 + $stitch_pitch / 2}]} {$stitch_x < $x1} {incr stitch_x $stitch_pitch} {
        set free 1
        foreach strap_x [dict get $top_straps $net_name] {
          if {abs($stitch_x - $strap_x) < [dict get $trial tap_width] * $dbu / 2 + $stitch_pitch / 2} {
            set free 0
          }
        }
        if {!$free} continue
        foreach via $lower_stack {
          add_via $net_name $via $stitch_x $middle
        }
        dict incr counts stitches
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Copy and summary
# ----------------------------------------------------------------------------
save_stage $env(GRID_TRIAL_STAGE)

set summary [open $::results/$env(GRID_TRIAL_STAGE)_trial.rpt w]
puts $summary "candidate $candidate: $trial"
puts $summary "added: top_straps [dict get $counts top_straps] band_straps [dict get $counts band_straps]\
  band_um [format %.0f [dict get $counts band_um]] band_tracks_each $band_tracks\
  band_track_um [format %.0f [dict get $counts band_track_um]] crossing_vias [dict get $counts crossing_vias]\
  stacks [dict get $counts stacks] stitches [dict get $counts stitches]"
close $summary
puts "grid trial $candidate: $counts"
