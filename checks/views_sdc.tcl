# ============================================================================
# views_sdc.tcl : flat timing under a view's or the project's SDC
# ============================================================================

source flow/common.tcl
set_thread_count 4

set kind    $env(VIEWS_SDC_KIND)
set library $env(VIEWS_SDC_LIBRARY)
set report  $env(VIEWS_SDC_REPORT)

# ----------------------------------------------------------------------------
# Delivered netlist at one corner
# ----------------------------------------------------------------------------
read_liberty $::cells/lib/sg13g2_stdcell_${library}.lib
set sram_library [string map {fast_1p32V_m40C fast_1p32V_m55C} $library]
foreach macro $::macros {
  read_liberty $::memories/lib/${macro}_${sram_library}.lib
}
read_physical_views
read_verilog $env(VIEWS_SDC_NETLIST)
link_design $::design
read_spef $env(VIEWS_SDC_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A view must stand alone: the session has no clock arrival helper, any
# source command stops it, and so does an object query that finds nothing,
# which the timer would otherwise pass with a warning.
if {$kind eq "view"} {
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
      error "views_sdc: $command is defined before the view is read"
    }
  }
  rename source ::views_sdc_source
  proc source {args} {
    error "views_sdc: the SDC sources [lindex $args end]"
  }
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $query ::views_sdc_$query
    proc $query {args} [format {
      set found [uplevel 1 [list ::views_sdc_%1$s {*}$args]]
      if {![llength $found]} {
        error "views_sdc: %1$s $args matches nothing in the netlist"
      }
      return $found
    } $query]
  }
} elseif {$kind eq "project"} {
  set ::clock_tree_built 1
} else {
  error "views_sdc: kind '$kind' is neither view nor project"
}
read_sdc $env(VIEWS_SDC_FILE)
puts "views_sdc: read $env(VIEWS_SDC_FILE)"

# ----------------------------------------------------------------------------
# Worst slack and unconstrained endpoints
# ----------------------------------------------------------------------------
set output [open $report w]
foreach {check side} {setup max hold min} {
  puts $output [join [list worst $check [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]] \t]
}

with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
  set unconstrained $count
} elseif {[string trim $text] ne ""} {
  error "views_sdc: check_setup said '[string trim $text]'"
}
puts $output [join [list unconstrained $unconstrained] \t]

# ----------------------------------------------------------------------------
# Worst slack of each port
# ----------------------------------------------------------------------------
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} continue
  foreach {check side} {setup max hold min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -sort_by_slack]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -sort_by_slack]
    }
    set slack none
    if {[llength $ends]} {
      set slack [format %.6f [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
    puts $output [join [list port $name $check $slack] \t]
  }
}
close $output
