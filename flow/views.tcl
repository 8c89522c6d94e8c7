# ============================================================================
# views.tcl : hand-off abstract, constraints and timing model
# ============================================================================

source flow/common.tcl

set ::clock_tree_built 1
set corner  $env(VIEW_CORNER)
set library $env(VIEW_LIBRARY)
set views   $::results/views
file mkdir $views

# ----------------------------------------------------------------------------
# One corner a session
# ----------------------------------------------------------------------------
# With several corners loaded the fast model takes the slow clock-to-output
# times, which would hide hold misses at the chip, so each corner's model is
# written in a session of its own.
read_db $::results/9_final.odb
define_corners $corner
read_liberty $::cells/lib/sg13g2_stdcell_${library}.lib
foreach macro $::macros {
  set sram_library [string map {fast_1p32V_m40C fast_1p32V_m55C} $library]
  read_liberty $::memories/lib/${macro}_${sram_library}.lib
}
set_wire_values

# The port driver would otherwise be counted into every arc of the model.
set sdc_lines [split [read [open constraints/func.sdc]] "\n"]
set model_sdc [open $views/model.sdc w]
foreach line $sdc_lines {
  if {![string match "set_driving_cell*" $line]} {
    puts $model_sdc $line
  }
}
close $model_sdc
read_constraints $views/model.sdc

extract_parasitics -ext_model_file $::extraction_rules
write_spef $views/$::design.$corner.spef
read_spef $views/$::design.$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${::design}_$corner $views/$::design.$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::design.lef
  file copy -force constraints/func.sdc $views/$::design.func.sdc
  file copy -force constraints/shift.sdc $views/$::design.shift.sdc
  file copy -force $::results/9_final.v $views/$::design.v
  file copy -force $::results/9_final.gds $views/$::design.gds
}
