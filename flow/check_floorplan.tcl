# ============================================================================
# check_floorplan.tcl : floorplan and scan rules on a placed design
# ============================================================================

source flow/common.tcl

read_physical_views
read_timing_views
read_def $env(CHECK_DEF)

# only the reach of each clock counts here
create_clock -name clk_acq -period 10 [get_ports clk_acq]
create_clock -name clk_fe  -period 10 [get_ports clk_fe]

set block [ord::get_db_block]
set die   [$block getDieArea]
set macro [find_macros]

# A DEF gives the core only as its rows, which stop short of the macros.
set core [odb::Rect]
$core init [expr {[$die xMin] + round($::core_margin_x * [$block getDefUnits])}] \
           [expr {[$die yMin] + round($::core_margin_y * [$block getDefUnits])}] \
           [expr {[$die xMax] - round($::core_margin_x * [$block getDefUnits])}] \
           [expr {[$die yMax] - round($::core_margin_y * [$block getDefUnits])}]

set passed 0
set failed 0

proc rule {name faults summary} {
  if {[llength $faults]} {
    puts "FAIL $name: [lindex $faults 0]"
    foreach fault [lrange $faults 1 9] {
      puts "     $name: $fault"
    }
    if {[llength $faults] > 10} {
      puts "     $name: and [expr {[llength $faults] - 10}] more"
    }
    incr ::failed
  } else {
    puts "PASS $name: $summary"
    incr ::passed
  }
}

proc box {role} {
  set bbox [[dict get $::macro $role] getBBox]
  lmap side {xMin yMin xMax yMax} { um [$bbox $side] }
}

proc near {a b} {
  expr {abs($a - $b) < 0.01}
}

# ----------------------------------------------------------------------------
# Utilization and aspect
# ----------------------------------------------------------------------------
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set placed_utilization [expr {$area / ($core_width * $core_height)}]

set faults {}
if {abs($placed_utilization - $::utilization) > $::utilization_band} {
  lappend faults [format "%.1f%% of the core, not within %.0f points of %.0f%%" \
    [expr {100 * $placed_utilization}] [expr {100 * $::utilization_band}] [expr {100 * $::utilization}]]
}
rule utilization $faults [format "%.1f%% of a %.1f x %.1f um core" [expr {100 * $placed_utilization}] $core_width $core_height]

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set die_aspect [expr {$die_width / $die_height}]
set faults {}
if {abs($die_aspect - $::aspect) > $::aspect_band} {
  lappend faults [format "the die is %.3f times as long as tall, not within %.2f of %.1f" $die_aspect $::aspect_band $::aspect]
}
if {$die_width * $die_height > $::die_area_limit} {
  lappend faults [format "the die covers %.0f um2, over %.0f" [expr {$die_width * $die_height}] $::die_area_limit]
}
rule aspect $faults [format "%.2f x %.2f um die, %.3f to 1, %.0f um2" $die_width $die_height $die_aspect [expr {$die_width * $die_height}]]

# ----------------------------------------------------------------------------
# Macro rows and orientation
# ----------------------------------------------------------------------------
set faults {}
set core_top    [um [$core yMax]]
set core_bottom [um [$core yMin]]
foreach row [list $::north_row $::south_row] orientation {R0 MX} edge [list $core_top $core_bottom] side {3 1} {
  set previous ""
  foreach role $row {
    set inst [dict get $macro $role]
    if {[$inst getOrient] ne $orientation} {
      lappend faults "$role ([$inst getName]) is [$inst getOrient], not $orientation"
    }
    if {![near [lindex [box $role] $side] $edge]} {
      lappend faults "$role does not stand on the core edge at $edge um"
    }
    if {$previous ne "" && [lindex [box $role] 0] < [lindex [box $previous] 2]} {
      lappend faults "$role is not east of $previous"
    }
    set previous $role
  }
}
foreach role {capture0 capture1} {
  if {[[dict get $macro $role] getOrient] ne "MX"} {
    lappend faults "$role does not face north"
  }
}
foreach role {capture2 capture3} {
  if {[[dict get $macro $role] getOrient] ne "R0"} {
    lappend faults "$role does not face south"
  }
}
if {[lindex [box capture0] 1] < [lindex [box capture2] 3] || [lindex [box capture1] 1] < [lindex [box capture3] 3]} {
  lappend faults "the capture pairs do not stand back to back"
}
foreach role {capture0 capture1 capture2 capture3} {
  lassign [box $role] x0 y0 x1 y1
  if {$y0 < [lindex [box code1] 3] || $y1 > [lindex [box code0] 1] || $x0 > [lindex [box fft0] 0]} {
    lappend faults "$role is not in the band at the west end"
  }
}

# every signal pin on the macro's edge that faces the band
foreach row [list $::north_row $::south_row {capture0 capture1} {capture2 capture3}] side {yMin yMax yMax yMin} {
  foreach role $row {
    set inst [dict get $macro $role]
    set edge [[$inst getBBox] $side]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isConnected]} continue
      if {abs([[$iterm getBBox] $side] - $edge) > [$block getDefUnits]} {
        lappend faults "$role has pin [[$iterm getMTerm] getName] off its [expr {$side eq "yMin" ? "south" : "north"}] edge"
        break
      }
    }
  }
}
rule orientation $faults "north row R0 and south row MX, capture buffer back to back in the band, pins facing the band"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set faults {}
set zones {}
dict for {role inst} $macro {
  lassign [box $role] x0 y0 x1 y1
  lappend zones [list $role [expr {$x0 - $::macro_halo}] [expr {$y0 - $::macro_halo}] [expr {$x1 + $::macro_halo}] [expr {$y1 + $::macro_halo}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set bbox [$inst getBBox]
  lassign [lmap side {xMin yMin xMax yMax} { um [$bbox $side] }] x0 y0 x1 y1
  foreach zone $zones {
    lassign $zone role zx0 zy0 zx1 zy1
    if {$x0 < $zx1 - 0.001 && $zx0 < $x1 - 0.001 && $y0 < $zy1 - 0.001 && $zy0 < $y1 - 0.001} {
      lappend faults "[$inst getName] lies within $::macro_halo um of $role"
    }
  }
}
rule keep-out $faults "no cell within $::macro_halo um of a macro"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set faults {}
set die_left   [um [$die xMin]]
set die_bottom [um [$die yMin]]
set band_low   [lindex [box code1] 3]
set band_high  [lindex [box code0] 1]
set gap_left   [lindex [box code1] 2]
set gap_right  [lindex [box fft2] 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend faults "$name has no pin"
    continue
  }
  set bbox [$pin getBBox]
  lassign [lmap side {xMin yMin xMax yMax} { um [$bbox $side] }] x0 y0 x1 y1
  if {[string match fe_* $name] || $name in {clk_fe rst_fe_n}} {
    if {![near $y0 $die_bottom] || $x0 < $gap_left || $x1 > $gap_right} {
      lappend faults "$name is not on the south edge between CS1 and FFT2"
    }
  } elseif {![near $x0 $die_left] || $y0 < $band_low || $y1 > $band_high} {
    lappend faults "$name is not on the west edge within the band"
  }
}
rule pins $faults "sample port on the south edge, all others on the west edge"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set faults {}
set top_signal [lindex [split $::signal_layers -] 1]
if {$top_signal ne "Metal5"} {
  lappend faults "the flow routes signals up to $top_signal"
}
set tech        [ord::get_db_tech]
set limit_level [[$tech findLayer Metal5] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $limit_level} {
        lappend faults "pin [$bterm getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend faults "[$net getName] has a wire on TopMetal2"
        break
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
      dict set layers [$layer getName] 1
    }
  }
  foreach layer [dict keys $layers] {
    lappend faults "[$net getName] is routed on $layer"
  }
}
rule layers $faults "signals on Metal5 and below, TopMetal2 empty"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set faults {}
set fe_flops {}
foreach cell [all_registers -clock clk_fe -cells] {
  dict set fe_flops [[sta::sta_to_db_inst $cell] getName] 1
}
# A spare cell is in use once a metal-only change has joined its output to
# the logic. A spare flop in use belongs on a chain like any other.
proc in_use {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 1
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] &&
      (![string match spare_* [$inst getName]] || [in_use $inst])} {
    incr scan_flops
  }
}

# Each chain is followed from its input to the next scan input or to its
# output, through the buffers and inverters that repair may have put in.
proc next_stop {net port depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop [$iterm getInst]]
    }
  }
  if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} {
    return [list port $port]
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^sg13g2_(buf|inv)_} $cell]} continue
    set output [$inst findITerm [expr {[string match sg13g2_buf_* $cell] ? "X" : "Y"}]]
    if {[$output getNet] eq "NULL"} continue
    set stop [next_stop [$output getNet] $port [expr {$depth - 1}]]
    if {[llength $stop]} {
      return $stop
    }
  }
  return {}
}

set lengths {}
set stitched 0
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set ended 0
  while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
    set stop [next_stop $net "scan_out\[$chain\]" 8]
    if {[lindex $stop 0] ne "flop"} {
      set ended [expr {[lindex $stop 0] eq "port"}]
      break
    }
    set flop [lindex $stop 1]
    lappend flops [$flop getName]
    set net [[$flop findITerm Q] getNet]
  }
  if {!$ended} {
    lappend faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[llength $flops] && [string match $::sync_first_stage [lindex $flops end]]} {
    lappend faults "chain $chain ends on the synchronizer stage [lindex $flops end]"
  }
  foreach flop $flops {
    if {[string match spare_* $flop] && ![in_use [$block findInst $flop]]} {
      lappend faults "chain $chain holds the spare flop $flop"
    }
    set on_fe [dict exists $fe_flops $flop]
    if {$chain == $::scan_fe_chain && !$on_fe} {
      lappend faults "chain $chain holds $flop, which is not on clk_fe"
    } elseif {$chain != $::scan_fe_chain && $on_fe} {
      lappend faults "chain $chain holds $flop, which is on clk_fe"
    }
  }
  if {$chain != $::scan_fe_chain} {
    lappend lengths [llength $flops]
  }
  incr stitched [llength $flops]
}
if {$stitched != $scan_flops} {
  lappend faults "$stitched of $scan_flops scan flops are on a chain"
}
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  if {$longest > 1.05 * $shortest + 1} {
    lappend faults "clk_acq chains run from $shortest to $longest flops"
  }
}
rule chains $faults "$::scan_chains chains, clk_acq ones of [join [lsort -integer -unique $lengths] { to }] flops, clk_fe alone in chain $::scan_fe_chain"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
proc register {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  expr {$cell ne "" && "setup" in [lmap arcs [$cell timing_arc_sets] { $arcs role }]}
}

# A cluster is known by the number after spare_ in its cells' names.
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
    dict lappend clusters [scan $number %d] $inst
  }
}

set mix {}
foreach {cell count} $::spare_mix {
  dict incr mix $cell $count
}

set faults {}
set spares {}
dict for {number members} $clusters {
  set found {}
  foreach inst $members {
    set master [$inst getMaster]
    if {[$master getName] eq $::spare_tie_cell} continue
    dict incr found [$master getName]
    lappend spares $inst
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {[register $master] && $fixed} {
      lappend faults "the spare flop [$inst getName] is fixed"
    } elseif {![register $master] && !$fixed} {
      lappend faults "the spare gate [$inst getName] is not fixed"
    }
  }
  foreach cell [lsort -unique [concat [dict keys $mix] [dict keys $found]]] {
    set want [expr {[dict exists $mix $cell] ? [dict get $mix $cell] : 0}]
    set have [expr {[dict exists $found $cell] ? [dict get $found $cell] : 0}]
    if {$want != $have} {
      lappend faults "cluster $number holds $have $cell, not $want"
    }
  }
}
if {[dict size $clusters] != $::spare_clusters} {
  lappend faults "[dict size $clusters] spare clusters, not $::spare_clusters"
}
rule spares $faults "[dict size $clusters] clusters, [llength $spares] cells, gates fixed and flops placed"

# Every input of a free spare is tied low straight from a tie cell, the
# flops' clock pins included, so that no free spare flop is on a clock tree,
# and no output drives anything.
set faults {}
set used {}
foreach inst $spares {
  if {[in_use $inst]} {
    lappend used [$inst getName]
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend faults "$pin drives [$net getName]"
      }
      continue
    }
    set drivers {}
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [[[$other getInst] getMaster] getName]
        }
      }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] || $drivers ne [list $::spare_tie_cell]} {
      lappend faults "$pin is not tied low by a $::spare_tie_cell"
    }
  }
}
rule spare-ties $faults "every input of the [expr {[llength $spares] - [llength $used]}] free spares on a $::spare_tie_cell, every output open, [llength $used] in use"

# Each cluster stands at the centre of its fixed cells. Clusters are looked
# up in squares of the reach, so only the eight around a cell's own square
# can lie within the reach of it.
set faults {}
set reach  [expr {$::spare_reach * [$block getDefUnits]}]
set grid   {}
dict for {number members} $clusters {
  set fixed {}
  foreach inst $members {
    if {![register [$inst getMaster]]} {
      lappend fixed $inst
    }
  }
  set xs {}
  set ys {}
  foreach inst [expr {[llength $fixed] ? $fixed : $members}] {
    set bbox [$inst getBBox]
    lappend xs [$bbox xMin] [$bbox xMax]
    lappend ys [$bbox yMin] [$bbox yMax]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  dict lappend grid "[expr {int($x / $reach)}] [expr {int($y / $reach)}]" [list $x $y]
}

set worst    0.0
set worst_at ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match spare_* [$inst getName]]} continue
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]
  set column [expr {int($x / $reach)}]
  set row    [expr {int($y / $reach)}]
  set nearest Inf
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set square "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {![dict exists $grid $square]} continue
      foreach centre [dict get $grid $square] {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
    }
  }
  if {$nearest > $reach} {
    lappend faults [format "%s at (%.1f, %.1f) um has no cluster within %.0f um" [$inst getName] [um $x] [um $y] $::spare_reach]
  } elseif {$nearest > $worst} {
    set worst    $nearest
    set worst_at [format "%s at (%.1f, %.1f) um" [$inst getName] [um $x] [um $y]]
  }
}
rule spare-reach $faults [format "every cell within %.1f um of a cluster, the farthest %s" [um $worst] $worst_at]

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------
# Each rail needs a TopMetal1 strap near each tap fraction of the die width,
# at equal intervals, and the taps of the sign-off configuration must stand
# on those straps at the centerline.
set faults {}
set centerline [expr {([um [$die yMin]] + [um [$die yMax]]) / 2.0}]
set configured {}
set configuration [open signoff/acq_engine.toml]
foreach line [split [read $configuration] "\n"] {
  if {[regexp {^sources\.(\w+)\s*=\s*(.*)$} $line -> net_name points]} {
    dict set configured $net_name [regexp -all -inline {[-0-9.]+} [string map {TopMetal1 {}} $points]]
  }
}
close $configuration

foreach net_name {VDD VSS} {
  set straps {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1" || [$wire getDY] <= [$wire getDX]} continue
        lappend straps [expr {([um [$wire xMin]] + [um [$wire xMax]]) / 2.0}]
      }
    }
  }
  set taps {}
  foreach fraction $::tap_fractions {
    set target [expr {$fraction * $die_width}]
    set nearest ""
    foreach x $straps {
      if {$nearest eq "" || abs($x - $target) < abs($nearest - $target)} {
        set nearest $x
      }
    }
    if {$nearest eq "" || abs($nearest - $target) > $::tm1_pitch} {
      lappend faults "$net_name has no TopMetal1 strap within $::tm1_pitch um of [format %.1f $target] um"
    } else {
      lappend taps $nearest
    }
  }
  set intervals {}
  foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
    lappend intervals [format %.3f [expr {$right - $left}]]
  }
  if {[llength [lsort -unique -real $intervals]] > 1} {
    lappend faults "$net_name taps at [join $taps {, }] um lie at unequal intervals ([join $intervals {, }] um)"
  }
  set points [expr {[dict exists $configured $net_name] ? [dict get $configured $net_name] : {}}]
  set listed {}
  foreach {x y} $points {
    lappend listed $x
    if {abs($y - $centerline) > 0.005} {
      lappend faults "$net_name tap at x = $x um of the sign-off configuration is off the centerline"
    }
  }
  if {[llength $listed] != [llength $taps]} {
    lappend faults "the sign-off configuration lists [llength $listed] $net_name taps, the straps give [llength $taps]"
  } else {
    foreach x $listed tap $taps {
      if {abs($x - $tap) > 0.005} {
        lappend faults "$net_name tap at x = $x um of the sign-off configuration is not on the strap at $tap um"
      }
    }
  }
}
rule taps $faults "five taps a rail at equal intervals on the TopMetal1 straps, as the sign-off configuration lists"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
