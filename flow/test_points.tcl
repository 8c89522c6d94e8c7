# ============================================================================
# test_points.tcl : read-data bypass and macro input observation
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

proc test_master {name} {
  set master [odb::dbDatabase_findMaster [ord::get_db] $name]
  if {$master eq "NULL"} {
    error "test points: no cell $name"
  }
  return $master
}

proc test_cell {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "test points: $name exists already"
  }
  return $inst
}

proc test_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "test points: net $name exists already"
  }
  return $net
}

# A tie cell's net carries a constant, which needs no observation.
proc constant_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match $::test_tie_cells [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Every cell or port that reads the net, the given macro aside.
proc net_readers {net macro} {
  set readers [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $macro && [$iterm isInputSignal]} {
      incr readers
    }
  }
  return $readers
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "test points: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

set mux_master    [test_master $::test_mux_cell]
set select_master [test_master $::test_select_cell]
set xor_master    [test_master $::test_xor_cell]
set flop_master   [test_master $::test_flop_cell]

# ----------------------------------------------------------------------------
# Controls
# ----------------------------------------------------------------------------
# The bypass is on only with test_bypass at 1 and no BIST run, so that a
# BIST run reads the arrays whatever the tester leaves on the pin.
set bypass_net [test_net test_bypass]
set bypass_pin [odb::dbBTerm_create $bypass_net test_bypass]
$bypass_pin setIoType INPUT
$bypass_pin setSigType SIGNAL

set run_flag [$block findNet $::bist_run_flag]
if {$run_flag eq "NULL"} {
  error "test points: no BIST run flag $::bist_run_flag"
}
set run_flop {}
foreach iterm [$run_flag getITerms] {
  if {[$iterm isOutputSignal]} {
    set run_flop [$iterm getInst]
  }
}
if {$run_flop eq {} || [[$run_flop findITerm RESET_B] getNet] eq "NULL"} {
  error "test points: the BIST run flag $::bist_run_flag has no register with a reset"
}
set run_reset [[$run_flop findITerm RESET_B] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Macro ports
# ----------------------------------------------------------------------------
# A single-port macro takes its write data on port A. A two-port macro
# reads on A and writes on B, and both outputs reach the BIST, so both are
# bypassed with port B's write data.
set muxes 0
set flops 0
set xors  0
set macro [find_macros]

foreach role [lsort -dictionary [dict keys $macro]] {
  set inst   [dict get $macro $role]
  set master [$inst getMaster]
  set ports  [expr {[$master findMTerm B_CLK] ne "NULL" ? {A B} : {A}}]
  set write  [lindex $ports end]
  set width  0
  while {[$master findMTerm "A_DOUT\[$width\]"] ne "NULL"} {
    incr width
  }

  set select [test_net test_point_${role}_bypass_on]
  set gate   [test_cell $select_master test_point_${role}_select]
  [$gate findITerm A]   connect $run_flag
  [$gate findITerm B_N] connect $bypass_net
  [$gate findITerm Y]   connect $select

  foreach port $ports {
    set port_name [string tolower $port]

    # read-data bypass
    for {set bit 0} {$bit < $width} {incr bit} {
      set output [$inst findITerm "${port}_DOUT\[$bit\]"]
      set read   [$output getNet]
      if {$read eq "NULL" || [net_readers $read $inst] == 0} continue
      set data [pin_net $inst "${write}_DIN\[$bit\]"]
      if {$data eq "NULL" || [constant_net $data]} {
        error "test points: [$inst getName] has no write data on ${write}_DIN\[$bit\]"
      }

      set array [test_net test_point_${role}_${port_name}_array_$bit]
      $output disconnect
      $output connect $array
      set mux [test_cell $mux_master test_point_${role}_${port_name}_bypass_$bit]
      [$mux findITerm A0] connect $array
      [$mux findITerm A1] connect $data
      [$mux findITerm S]  connect $select
      [$mux findITerm X]  connect $read
      incr muxes
    }

    # Address and enables of both the functional and the BIST side, and the
    # BIST write data, each distinct signal once. Much of their logic is read
    # by the macros alone, which no pattern could observe without the flop.
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp "^${port}_(ADDR\\\[\\d+\\\]|MEN|WEN|REN|BIST_EN|BIST_ADDR\\\[\\d+\\\]|BIST_MEN|BIST_WEN|BIST_REN|BIST_DIN\\\[\\d+\\\])\$" $pin]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [constant_net $net] || $net in $inputs} continue
      lappend inputs $net
    }
    if {[llength $inputs] < 2} {
      error "test points: [$inst getName] port $port has [llength $inputs] address and enable signals"
    }

    # balanced XOR tree into one scan flop
    set level 0
    while {[llength $inputs] > 1} {
      set next {}
      foreach {left right} $inputs {
        if {$right eq {}} {
          lappend next $left
          continue
        }
        set index [llength $next]
        set sum   [test_net test_point_${role}_${port_name}_parity_${level}_$index]
        set xor   [test_cell $xor_master test_point_${role}_${port_name}_xor_${level}_$index]
        [$xor findITerm A] connect $left
        [$xor findITerm B] connect $right
        [$xor findITerm X] connect $sum
        lappend next $sum
        incr xors
      }
      set inputs $next
      incr level
    }

    set flop [test_cell $flop_master test_point_${role}_${port_name}_observe]
    [$flop findITerm D]       connect [lindex $inputs 0]
    [$flop findITerm CLK]     connect [pin_net $inst ${port}_CLK]
    [$flop findITerm RESET_B] connect $run_reset
    [$flop findITerm SCE]     connect $scan_enable
    [$flop findITerm Q]       connect [test_net test_point_${role}_${port_name}_observed]
    incr flops
  }
}

puts "test points: $muxes bypass muxes, $flops observation flops, $xors XOR cells, [dict size $macro] selects"
if {$muxes != $::test_bypass_bits || $flops != $::test_observed_ports} {
  error "test points: $muxes muxes and $flops flops, where the macros have $::test_bypass_bits read bits and $::test_observed_ports ports"
}
