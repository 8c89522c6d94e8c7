# ============================================================================
# read_path.tcl : SRAM read and bypass paths on sign-off parasitics
# ============================================================================

source flow/common.tcl

set corner  $env(READ_PATH_CORNER)
set library [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]

read_physical_views
read_def $env(READ_PATH_DEF)
define_corners $corner
read_liberty $::cells/lib/sg13g2_stdcell_$library.lib
set sram_library [string map {fast_1p32V_m40C fast_1p32V_m55C} $library]
foreach macro $::macros {
  read_liberty $::memories/lib/${macro}_$sram_library.lib
}
read_spef $env(READ_PATH_SPEF)
set ::clock_tree_built 1
read_sdc $env(READ_PATH_SDC)

proc worst {kind pins} {
  if {![llength $pins]} {
    error "read path: no pins for the $kind"
  }
  set delay [expr {$kind eq "hold" ? "min" : "max"}]
  report_checks -path_delay $delay -through $pins -digits 3
  set paths [find_timing_paths -path_delay $delay -through $pins]
  if {![llength $paths]} {
    error "read path: no timed path for the $kind"
  }
  return [get_property [lindex $paths 0] slack]
}

# setup through a macro data output, or hold through a bypass write-data input
if {$env(READ_PATH_KIND) eq "read"} {
  set slack [worst setup [get_pins -quiet {*u_macro/A_DOUT* *u_macro/B_DOUT*}]]
  puts [format "read path: worst setup slack through a macro output at the %s corner %.3f ns" $corner $slack]
} else {
  set slack [worst hold [get_pins -quiet test_point_*_bypass_*/A1]]
  puts [format "read path: worst hold slack through a bypass input at the %s corner %.3f ns" $corner $slack]
}
