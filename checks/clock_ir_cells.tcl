# ============================================================================
# clock_ir_cells.tcl : list of clock buffers, inverters and gates
# ============================================================================

source flow/common.tcl
source checks/skew_network.tcl
set_thread_count 4

read_physical_views
read_liberty $::cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::macros {
  read_liberty $::memories/lib/${macro}_slow_1p08V_125C.lib
}
read_def $env(CLOCK_IR_DEF)

set list  [open $env(CLOCK_IR_CELLS) w]
set count 0
foreach clock {clk_acq clk_fe} {
  set network [clock_network $clock]
  foreach cell [dict get $network cells] {
    lassign $cell name master role
    puts $list [format "%-60s %-20s %-9s %s" $name $master $role $clock]
    incr count
  }
}
close $list

if {$count == 0} {
  error "no clock cell in $env(CLOCK_IR_DEF)"
}
puts "clock cells: $count"
