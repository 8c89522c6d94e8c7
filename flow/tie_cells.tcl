# ============================================================================
# tie_cells.tcl : tie cells shared by nearby constant inputs
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constant inputs
# ----------------------------------------------------------------------------
# Timing-driven placement buffers the netlist's tie nets like any other
# net. The high one holds the reset pin of every register without a reset
# and came out as a tree of over a thousand buffers and inverters that
# carry a constant. Each constant input is traced back to its tie cell
# with its value, and the tie cells, buffers and inverters are removed.
set constants [dict create 0 {} 1 {}]
set removed   [dict create tie 0 repeater 0]

# Spare cells keep their own tie cells. Traced from a tie cell, a spare
# buffer or inverter would pass for a repeater on the constant, and its
# removal stops on the spare's dont-touch flag.
set ties {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[cell_function [$inst getMaster]] in {tie0 tie1}} {
    lappend ties $inst
  }
}

foreach inst $ties {
  set value [string index [cell_function [$inst getMaster]] end]
  set net   [[output_iterm $inst] getNet]
  lassign [net_loads $net] loads repeaters

  foreach repeater $repeaters {
    if {[llength [[[output_iterm $repeater] getNet] getBTerms]]} {
      error "tie cells: [$inst getName] reaches a port through [$repeater getName]"
    }
  }
  # a port's tie keeps the port alone
  if {[llength [$net getBTerms]]} {
    if {[llength $loads] || [llength $repeaters]} {
      error "tie cells: [$inst getName] drives a port and other loads"
    }
    continue
  }

  foreach load $loads {
    dict lappend constants [expr {$value ^ [lindex $load 3]}] $load
  }
  remove_repeaters $net $loads $repeaters
  foreach load $loads {
    [lindex $load 2] disconnect
  }
  dict incr removed repeater [llength $repeaters]
  dict incr removed tie
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# A sweep from west to east takes the westmost load left and the nearest
# loads left with it, up to the fanout limit, from a square of the tie
# reach whose west edge it sits on. Loads are found through a grid of
# squares of that size.
proc tie_groups {loads fanout reach} {
  set sorted [lsort -integer -index 0 $loads]
  set grid   {}
  set index  0
  foreach load $sorted {
    lassign $load x y
    dict lappend grid "[expr {$x / $reach}] [expr {$y / $reach}]" $index
    incr index
  }

  set taken  [lrepeat [llength $sorted] 0]
  set half   [expr {$reach / 2}]
  set groups {}
  for {set seed 0} {$seed < [llength $sorted]} {incr seed} {
    if {[lindex $taken $seed]} continue
    lassign [lindex $sorted $seed] x y
    set near {}
    for {set column [expr {$x / $reach}]} {$column <= ($x + $reach) / $reach} {incr column} {
      for {set row [expr {($y - $half) / $reach}]} {$row <= ($y + $half) / $reach} {incr row} {
        if {![dict exists $grid "$column $row"]} continue
        foreach other [dict get $grid "$column $row"] {
          if {[lindex $taken $other]} continue
          lassign [lindex $sorted $other] other_x other_y
          if {$other_x - $x <= $reach && abs($other_y - $y) <= $half} {
            lappend near [list [expr {$other_x - $x + abs($other_y - $y)}] $other]
          }
        }
      }
    }
    set group {}
    foreach pick [lrange [lsort -integer -index 0 $near] 0 $fanout-1] {
      lset taken [lindex $pick 1] 1
      lappend group [lindex $sorted [lindex $pick 1]]
    }
    lappend groups $group
  }
  return $groups
}

proc tie_master {value} {
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[cell_function $master] eq "tie$value"} {
        return $master
      }
    }
  }
  error "tie cells: the library has no tie cell for $value"
}

# ----------------------------------------------------------------------------
# Shared tie cells
# ----------------------------------------------------------------------------
# Each group gets one tie cell at its centre. Its net is kept from later
# repair, which would part it again.
set reach [expr {round($::tie_reach * [$block getDefUnits])}]
set names [dict create 0 tie_low 1 tie_high]

dict for {value loads} $constants {
  if {![llength $loads]} continue
  set master [tie_master $value]
  set fanout [fanout_limit [lindex $loads 0 2]]
  set index  0
  foreach group [tie_groups $loads $fanout $reach] {
    set name [dict get $names $value]_$index
    set tie  [odb::dbInst_create $block $master ${name}_cell]
    set net  [odb::dbNet_create $block $name]
    [output_iterm $tie] connect $net
    lassign [group_centre $group] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    foreach load $group {
      [lindex $load 2] connect $net
    }
    $net setDoNotTouch 1
    incr index
  }
  puts "tie cells: [llength $loads] inputs at $value on $index [$master getName]"
}
puts "tie cells: [dict get $removed tie] tie cells and [dict get $removed repeater] buffers and inverters removed"
