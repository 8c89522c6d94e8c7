# ============================================================================
# clock_current.tcl : load and transition of every clock-tree net
# ============================================================================

source flow/common.tcl
source checks/skew_network.tcl
set_thread_count 4

set output [open $env(CLOCK_CURRENT_NETS) w]

# ----------------------------------------------------------------------------
# Clock periods of each mode
# ----------------------------------------------------------------------------
# Each SDC is evaluated in an interpreter of its own where create_clock only
# records its period and ports and every other command does nothing, so the
# modes' constraints never meet in the timer.
set clocked_ports {}
foreach sdc $env(CLOCK_CURRENT_MODES) {
  set reader [interp create]
  $reader eval {
    set clocks {}
    proc create_clock {args} {
      set name   [dict get [lrange $args 0 end-1] -name]
      set period [dict get [lrange $args 0 end-1] -period]
      foreach port [lindex $args end] {
        lappend ::clocks $port $name $period
      }
    }
    proc get_ports {args} { lindex $args end }
    proc source {args} {}
    proc unknown {args} {}
  }
  set file [open $sdc]
  $reader eval [read $file]
  close $file
  foreach {port name period} [$reader eval {set clocks}] {
    puts $output [join [list period $port [file tail $sdc] $name $period] \t]
    dict set clocked_ports $port 1
  }
  interp delete $reader
}

# ----------------------------------------------------------------------------
# Layout and parasitics at three corners
# ----------------------------------------------------------------------------
read_physical_views
define_corners slow typical fast
foreach {corner cell_view sram_view} {
  slow     slow_1p08V_125C  slow_1p08V_125C
  typical  typ_1p20V_25C    typ_1p20V_25C
  fast     fast_1p32V_m40C  fast_1p32V_m55C
} {
  read_liberty -corner $corner $::cells/lib/sg13g2_stdcell_$cell_view.lib
  foreach macro $::macros {
    read_liberty -corner $corner $::memories/lib/${macro}_$sram_view.lib
  }
}
read_def $env(CLOCK_CURRENT_DEF)

# A SPEF line that the reader skips with a warning may hold a clock net, so
# any warning stops the check.
foreach {corner spef} $env(CLOCK_CURRENT_SPEFS) {
  utl::teeStringBegin
  read_spef -corner $corner $spef
  if {[regexp -line {^.*(WARNING|ERROR).*$} [utl::teeStringEnd] message]} {
    error "$spef: $message"
  }
}

# The ports' driving cell comes from the functional SDC. Ideal clocks would
# take their transition from the SDC instead of the cells, so every clock is
# propagated.
set ::clock_tree_built 1
read_sdc $env(CLOCK_CURRENT_SDC)
set_propagated_clock [all_clocks]
sta::find_delays

# ----------------------------------------------------------------------------
# Nets of each tree
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set fast  [sta::find_scene fast]

proc shapes_um {shapes} {
  set words {}
  foreach {layer box} $shapes {
    lappend words [$layer getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }
  return $words
}

set count 0
foreach port {clk_acq clk_fe} {
  if {![dict exists $clocked_ports $port]} {
    error "no mode in '$env(CLOCK_CURRENT_MODES)' has a clock on $port"
  }
  set network [clock_network $port]
  if {![llength [dict get $network cells]]} {
    error "$port reaches no buffer, inverter or clock gate"
  }

  # port net, then the output net of every tree cell
  set tree_cells {}
  foreach cell [dict get $network cells] {
    dict set tree_cells [lindex $cell 0] 1
  }
  set nets [list [[$block findBTerm $port] getNet]]
  foreach inst [$block getInsts] {
    if {![dict exists $tree_cells [plain_name [$inst getName]]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }

  foreach net $nets {
    set name  [plain_name [$net getName]]
    set timed [sta::find_net $name]
    if {$timed eq "NULL" || $timed eq ""} {
      error "the timer has no net $name"
    }

    # load at each corner, the largest for the pins below
    set loads {}
    set worst {}
    foreach corner {slow typical fast} {
      set scene [sta::find_scene $corner]
      set total [$timed capacitance $scene max]
      set pins  [$timed pin_capacitance $scene max]
      set wire  [$timed wire_capacitance $scene max]
      if {$wire <= 0.0} {
        error "$name has no wire capacitance at the $corner corner, so its SPEF entry is missing"
      }
      if {abs($total - $pins - $wire) > 1e-3 * $total} {
        error "$name at the $corner corner: total [expr {$total * 1e15}] fF is not pin plus wire capacitance"
      }
      lappend loads [expr {$total * 1e15}] [expr {$pins * 1e15}] [expr {$wire * 1e15}]
      if {![llength $worst] || $total > [lindex $worst 1]} {
        set worst [list $corner $total]
      }
    }
    set corner [lindex $worst 0]

    # terminals with their pin shapes
    set terminals {}
    set driver    {}
    set fanout    0
    foreach bterm [$net getBTerms] {
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [$box getTechLayer] $box
        }
      }
      set pin_name [$bterm getName]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [list $pin_name port]
        lappend terminals [list $pin_name driver 0.0 {*}[shapes_um $shapes]]
      } else {
        incr fanout
        lappend terminals [list $pin_name load 0.0 {*}[shapes_um $shapes]]
      }
    }
    foreach iterm [$net getITerms] {
      set pin_name [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set shapes {}
      foreach geometry [$iterm getGeometries] {
        lappend shapes {*}$geometry
      }
      if {[$iterm isOutputSignal]} {
        set driver [list $pin_name [[[$iterm getInst] getMaster] getName]]
        lappend terminals [list $pin_name driver 0.0 {*}[shapes_um $shapes]]
        continue
      }
      set timed_pin [sta::find_pin $pin_name]
      set library_port [expr {$timed_pin eq "NULL" ? "NULL" : [$timed_pin liberty_port]}]
      set pin_cap [expr {$library_port eq "NULL" ? 0.0 : [$library_port capacitance $corner max]}]
      incr fanout
      lappend terminals [list $pin_name load [expr {$pin_cap * 1e15}] {*}[shapes_um $shapes]]
    }
    if {![llength $driver]} {
      error "$name has no driver"
    }

    # transitions at the fast corner
    set vertex [lindex [[sta::find_pin [lindex $driver 0]] vertices] 0]
    set slews {}
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [list $fast] min 0 6]
      if {![string is double -strict $slew] || $slew <= 0.0} {
        error "no $edge transition at [lindex $driver 0], the driver of $name"
      }
      lappend slews [expr {$slew * 1e3}]
    }

    puts $output [join [list net $port [$net getName] {*}$driver $fanout {*}$loads {*}$slews] \t]
    foreach terminal $terminals {
      puts $output [join [list terminal [$net getName] {*}$terminal] \t]
    }
    incr count
  }
}
close $output

if {$count == 0} {
  error "no clock-tree net in $env(CLOCK_CURRENT_DEF)"
}
puts "clock-tree nets: $count"
