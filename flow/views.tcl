# ============================================================================
# views.tcl : hand-off abstract and timing model of one mode
# ============================================================================

source flow/common.tcl

set ::clock_tree_built 1
set mode    $env(VIEW_MODE)
set corner  $env(VIEW_CORNER)
set library $env(VIEW_LIBRARY)
set stage   $env(VIEWS_FROM)
set input   $env(VIEWS_INPUT)
set views   $env(VIEWS_OUTPUT)
file mkdir $views

# ----------------------------------------------------------------------------
# One corner and one mode a session
# ----------------------------------------------------------------------------
# With several corners loaded the fast model takes the slow clock-to-output
# times, which would hide hold misses at the chip, so each corner's model is
# written in a session of its own. Each mode gets its own session too, since
# a second SDC read into a session does not cleanly replace the first.
read_db $input/$stage.odb
define_corners $corner
read_liberty $::cells/lib/sg13g2_stdcell_${library}.lib
set sram_library [string map {fast_1p32V_m40C fast_1p32V_m55C} $library]
foreach macro $::macros {
  read_liberty $::memories/lib/${macro}_${sram_library}.lib
}

# only this corner's views loaded
set corners [sta::corners]
if {[llength $corners] != 1 || [[lindex $corners 0] name] ne $corner} {
  error "views: corners [lmap each $corners {$each name}] loaded, only $corner expected"
}
set libraries [sta::liberty_library_iterator]
set library_count 0
while {[$libraries has_next]} {
  set file [[$libraries next] filename]
  if {![string match *_${library}.lib $file] && ![string match *_${sram_library}.lib $file]} {
    error "views: $file is of another corner than $corner"
  }
  incr library_count
}
$libraries finish
puts "views: $corner is the only corner, with $library_count libraries of it"

# The port driver would otherwise be counted into every arc of the model.
set sdc_lines [split [read [open constraints/$mode.sdc]] "\n"]
set model_sdc [open $env(VIEW_MODEL_SDC) w]
foreach line $sdc_lines {
  if {![string match "set_driving_cell*" $line]} {
    puts $model_sdc $line
  }
}
close $model_sdc

# ----------------------------------------------------------------------------
# Parasitics of the corner
# ----------------------------------------------------------------------------
# One extraction serves every corner, as at sign-off: its capacitance is
# scaled in the SPEF header, its resistance is not. The functional session
# writes the corner's SPEF, and the test mode sessions read that same file.
set capacitance_scales {
  slow     1.12
  typical  1
  fast     0.88
}

set spef_file $views/$::design.$corner.spef
if {$mode eq "func"} {
  set extracted [open $env(VIEWS_EXTRACTED) r]
  set scaled    [open $spef_file w]
  set unit_line ""
  while {[gets $extracted line] >= 0} {
    if {[string match "\\*C_UNIT *" $line]} {
      set unit_line $line
      puts $scaled "*C_UNIT [dict get $capacitance_scales $corner] PF"
      break
    }
    puts $scaled $line
  }
  if {$unit_line ne "*C_UNIT 1 PF"} {
    error "views: the extraction's capacitance unit is '$unit_line', not '*C_UNIT 1 PF'"
  }
  fcopy $extracted $scaled
  close $extracted
  close $scaled
} elseif {![file exists $spef_file] || [file mtime $spef_file] < [file mtime $env(VIEWS_EXTRACTED)]} {
  error "views: $spef_file is missing or older than the extraction, so the functional session of $corner did not run first"
}

# The constraints follow the parasitics, since the port budgets count from
# a register that the SDC picks by its extracted clock arrival.
read_spef $spef_file
read_constraints $env(VIEW_MODEL_SDC)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${::design}_${mode}_$corner $views/$::design.$mode.$corner.lib

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::design.lef
  file copy -force $input/$stage.v $views/$::design.v
  file copy -force $input/$stage.gds $views/$::design.gds
}
