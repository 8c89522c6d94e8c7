# ============================================================================
# grid.tcl : power grid and supply taps
# ============================================================================

source flow/common.tcl

load_stage 2_floorplan

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The SRAMs' periphery and array supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal1 rails, Metal5 straps across the band and TopMetal1 straps over the
# whole block. A band strap of 2 um takes 6 of the 126 Metal5 tracks in each
# 52.92 um, so the crossbar keeps about nine tenths of that layer; the wide
# straps over the macro rows and the TopMetal1 mesh carry the current. The
# band straps repeat every 14 rows and sit in the middle of a row, clear of
# the rails, whose vias to TopMetal1 pass through Metal5.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width $::rail_width -followpins
add_pdn_stripe -grid core -layer Metal5    -width $::m5_band_width -pitch $::m5_band_pitch -offset $::m5_band_offset

# The generator puts VSS at the offset from the core edge and VDD half a
# pitch further. The offset puts a VDD strap on the first tap fraction of
# the die width, and so on each tap, since every fifth of the width is a
# whole number of pitches.
set die       [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set first_tap [expr {[lindex $::tap_fractions 0] * $die_width}]
set tm1_offset [expr {fmod($first_tap - $::core_margin_x - $::tm1_pitch / 2.0, $::tm1_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $::tm1_width     -pitch $::tm1_pitch     -offset $tm1_offset

# The rails run parallel to Metal5, so they rise straight to TopMetal1. The
# stack is held to a few cuts across, because a full-width one would cut
# every Metal2 and Metal4 track under the 10 um straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::rail_via_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# Wide Metal5 straps cross each macro's Metal4 supply stripes and reach up
# to TopMetal1. Over the macros they take no signal track.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo $::macro_halo

add_pdn_stripe -grid macros -layer Metal5 -width $::m5_macro_width -pitch $::m5_macro_pitch -offset [expr {$::m5_macro_pitch / 4.0}]

add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------
# Five taps per rail on the long centerline. A VDD tap stands on the VDD
# strap at each tap fraction of the die width, and a VSS tap on the VSS
# strap half a pitch east of it, so both rails have equal intervals.
set centerline [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

set taps [open $::results/supply_taps.toml w]
puts $taps "\[power\]"
foreach net_name {VDD VSS} shift [list 0.0 [expr {$::tm1_pitch / 2.0}]] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      if {[$wire getDY] > [$wire getDX]} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set sources {}
  foreach fraction $::tap_fractions {
    set target [expr {$fraction * $die_width + $shift}]
    set strap  [lindex $straps 0]
    foreach x $straps {
      if {abs($x - $target) < abs($strap - $target)} {
        set strap $x
      }
    }
    if {$strap eq "" || abs($strap - $target) > 0.005} {
      error "no $net_name strap on TopMetal1 at x = [format %.3f $target] um"
    }
    lappend sources [format {["TopMetal1", %.3f, %.3f]} $strap $centerline]
  }
  puts $taps "sources.$net_name = \[[join $sources {, }]\]"
}
close $taps

save_stage 3_grid
