# ============================================================================
# floorplan.tcl : outline, macro rows, pins and scan flops
# ============================================================================

source flow/common.tcl

load_stage 1_synth

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# synthesized area, without the buffers that synthesis left
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}

# The outline is fixed, so the synthesized area only gives the utilization,
# which must stay near the set one.
set core_width  $::core_width
set core_height $::core_height
set floorplan_utilization [expr {($macro_area + $cell_area) / ($core_width * $core_height)}]
puts [format "floorplan: %.1f%% utilization of a %.2f x %.2f um core" \
  [expr {100 * $floorplan_utilization}] $core_width $core_height]
if {abs($floorplan_utilization - $::utilization) > $::utilization_band} {
  error "the synthesized area fills [format %.1f [expr {100 * $floorplan_utilization}]]% of the fixed core"
}

set core_left   $::core_margin_x
set core_bottom $::core_margin_y
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 [expr {$core_right + $::core_margin_x}] [expr {$core_top + $::core_margin_y}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site CoreSite

# Metal1 to Metal5 on the cells' grid, top metals as the kit's tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal $::signal_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro [find_macros]

proc macro_width  {inst} { um [[$inst getMaster] getWidth] }
proc macro_height {inst} { um [[$inst getMaster] getHeight] }

proc put_macro {inst x y orientation} {
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {round($y / 0.005) * 0.005}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# north row as drawn with pins south, south row mirrored with pins north
set x $core_left
foreach north $::north_row south $::south_row {
  set north_macro [dict get $macro $north]
  put_macro $north_macro $x [expr {$core_top - [macro_height $north_macro]}] R0
  put_macro [dict get $macro $south] $x $core_bottom MX
  set gap [expr {$north eq "code0" ? $::sample_gap : $::row_gap}]
  set x   [expr {$x + [macro_width $north_macro] + $gap}]
}
set row_end [expr {$x - $::row_gap}]
if {$row_end > $core_right} {
  error "floorplan: the macro rows need [format %.1f [expr {$row_end - $core_left}]] um, the core is [format %.1f $core_width] um wide"
}

# capture buffer, back to back in the band: CAP0 and CAP1 face north
set capture_width  [macro_width  [dict get $macro capture0]]
set capture_height [macro_height [dict get $macro capture0]]
set band_middle    [expr {($core_bottom + $core_top) / 2.0}]
set capture_x      [expr {$core_left + $::capture_inset}]
set capture_upper  [expr {$band_middle + $::capture_gap / 2.0}]
set capture_lower  [expr {$band_middle - $::capture_gap / 2.0 - $capture_height}]
set capture_next   [expr {$capture_x + $capture_width + $::capture_gap}]

put_macro [dict get $macro capture0] $capture_x    $capture_upper MX
put_macro [dict get $macro capture1] $capture_next $capture_upper MX
put_macro [dict get $macro capture2] $capture_x    $capture_lower R0
put_macro [dict get $macro capture3] $capture_next $capture_lower R0

# Row pieces narrower than a pair of TopMetal1 straps would have no supply.
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo -row_min_width $::row_min_width

# ----------------------------------------------------------------------------
# Scan flops and test points
# ----------------------------------------------------------------------------
# The test points bring the port test_bypass, which the pin plan places.
source flow/scan_swap.tcl
source flow/test_points.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The pin plan of release 1.4 put the command link along the channel north
# of the capture buffer, the response link along the one south of it, and
# the sample port up through the gap between CS1 and FFT2. The chip's
# floorplan and its routes to the block were made against that plan, so
# every signal pin now goes exactly where the release 1.5 abstract has it.
set pin_plan [open flow/pins_1_5.txt r]
set planned  {}
foreach line [split [read $pin_plan] "\n"] {
  if {[lindex $line 0] ne "shape" || [lindex $line 3] ni {Metal3 Metal4}} continue
  lassign [lrange $line 5 8] x0 y0 x1 y1
  dict set planned [lindex $line 1] [list [lindex $line 3] \
    [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
close $pin_plan

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $planned $name]} {
    error "pin $name has no place in the pin plan"
  }
  lassign [dict get $planned $name] layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# the pin plan is part of the outline, which later steps keep
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::results/2_floorplan.rpt w]
puts $report [format "%-24s %12.1f um2" "macro area"       $macro_area]
puts $report [format "%-24s %12.1f um2" "cell area"        $cell_area]
puts $report [format "%-24s %12.1f um"  "core width"       $core_width]
puts $report [format "%-24s %12.1f um"  "core height"      $core_height]
puts $report [format "%-24s %12.1f %%"  "utilization"      [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]
puts $report [format "%-24s %12.1f um"  "macro row length" [expr {$row_end - $core_left}]]
close $report

save_stage 2_floorplan
