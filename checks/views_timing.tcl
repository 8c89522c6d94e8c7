# ============================================================================
# views_timing.tcl : worst slack of each port path, flat or model
# ============================================================================

source flow/common.tcl
set_thread_count 4

set timed   $env(VIEWS_TIMING_DESIGN)
set library $env(VIEWS_TIMING_LIBRARY)
set report  $env(VIEWS_TIMING_REPORT)

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
# The routed design with the view's parasitics, or the timing model alone
# inside a wrapper that has the same ports.
read_liberty $::cells/lib/sg13g2_stdcell_${library}.lib
if {$timed eq "flat"} {
  set sram_library [string map {fast_1p32V_m40C fast_1p32V_m55C} $library]
  foreach macro $::macros {
    read_liberty $::memories/lib/${macro}_${sram_library}.lib
  }
  read_physical_views
  read_def $env(VIEWS_TIMING_DEF)
  read_spef $env(VIEWS_TIMING_SPEF)
} elseif {$timed eq "model"} {
  read_lef $::cells/lef/sg13g2_tech.lef
  read_lef $env(VIEWS_TIMING_LEF)
  read_liberty $env(VIEWS_TIMING_MODEL)
  read_verilog $env(VIEWS_TIMING_WRAPPER)
  link_design ${::design}_wrapper
} else {
  error "views_timing: design '$timed' is neither flat nor model"
}

set ::clock_tree_built 1
read_sdc $env(VIEWS_TIMING_SDC)

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------
# The port budgets count from the clock's arrival at one register near the
# mean of the tree. A model has no register, so its budgets count from the
# clock edge, and the comparison moves them by this arrival.
set output [open $report w]
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set words [at_mean_arrival $name]
  set index [lsearch $words -reference_pin]
  if {$index < 0} continue
  set pin [lindex $words [expr {$index + 1}]]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "views_timing: no rising arrival of $name at [get_full_name $pin] in '$text'"
  }
  puts $output [join [list reference $name $early $late [get_full_name $pin]] \t]
}

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------
# Path ends are freed by the next search, so each is read at once.
proc worst_path {port side} {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -sort_by_slack]
  }
  if {![llength $ends]} {
    return [list - - - none]
  }
  set path_end [lindex $ends 0]
  set start [expr {[[get_property $path_end startpoint] is_top_level_port] ? "port" : "register"}]
  if {[$path_end is_path_delay]} {
    set finish bound
  } elseif {[$path_end is_output_delay]} {
    set finish port
  } else {
    set finish register
  }
  if {$direction eq "input"} {
    set clock [get_property $path_end startpoint_clock]
  } else {
    set clock [get_property $path_end endpoint_clock]
  }
  set slack [format %.6f [sta::time_sta_ui [$path_end slack]]]
  list [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}] $start $finish $slack
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    puts $output [join [list clock $name $direction] \t]
    continue
  }
  foreach {check side} {setup max hold min} {
    puts $output [join [concat [list path $name $direction $check] [worst_path $port $side]] \t]
  }
}
close $output
