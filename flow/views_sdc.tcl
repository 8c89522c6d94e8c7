# ============================================================================
# views_sdc.tcl : plain SDC of one mode at one corner
# ============================================================================

source flow/common.tcl

set ::clock_tree_built 1
set mode    $env(VIEW_MODE)
set name    $env(VIEW_NAME)
set corner  $env(VIEW_CORNER)
set library $env(VIEW_LIBRARY)
set stage   $env(VIEWS_FROM)
set input   $env(VIEWS_INPUT)
set views   $env(VIEWS_OUTPUT)

# ----------------------------------------------------------------------------
# Layout at the corner
# ----------------------------------------------------------------------------
# OpenROAD's timer is the one that sign-off resolves the mode's SDC with. The
# place-and-route tool's own resolution picked another reference register,
# 3 ps away in clock arrival, so the view is written here from the DEF.
read_physical_views
read_def $input/$stage.def
define_corners $corner
read_liberty $::cells/lib/sg13g2_stdcell_${library}.lib
set sram_library [string map {fast_1p32V_m40C fast_1p32V_m55C} $library]
foreach macro $::macros {
  read_liberty $::memories/lib/${macro}_${sram_library}.lib
}
read_spef $views/$::design.$corner.spef

# ----------------------------------------------------------------------------
# Constraints resolved
# ----------------------------------------------------------------------------
# The mode's SDC picks each clock's reference register by its arrival at
# this corner. Written back, the picked clock pin stands in the file by
# name, the clocks are propagated, and nothing is sourced.
read_sdc constraints/$mode.sdc
set written $views/$::design.$name.$corner.sdc
write_sdc -digits 6 $written.body

set body [open $written.body r]
set output [open $written w]
if {$mode eq "func"} {
  puts $output "# $::design, $mode mode at $env(ACQ_GRADE) MHz at the $corner corner ($library), resolved on layout $stage"
} else {
  puts $output "# $::design, $mode mode at the $corner corner ($library), resolved on layout $stage"
}
puts $output "# Port budgets count from the clock arrival at the named register, the one"
puts $output "# nearest the mean arrival of its clock at this corner. Read it with the"
puts $output "# $corner SPEF of the block."
fcopy $body $output
close $body
close $output
file delete $written.body
