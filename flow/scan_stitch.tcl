# ============================================================================
# scan_stitch.tcl : stitch the scan chains by location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc flops_of_clock {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# The clk_acq flops are cut into vertical strips of equal count, one a chain,
# and each strip is walked in rows of alternating direction. The clk_fe
# flops form the last chain alone.
set acq_flops [flops_of_clock clk_acq]
set fe_flops  [flops_of_clock clk_fe]
set acq_chains [expr {$::scan_chains - 1}]

proc by_x {a b} {
  set ax [[$a getBBox] xMin]
  set bx [[$b getBBox] xMin]
  expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : [string compare [$a getName] [$b getName]])}
}

proc walk {flops} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int([[$flop getBBox] yMin] / ($::scan_row_height * [[ord::get_db_block] getDefUnits]))}] $flop
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -command by_x [dict get $rows $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set forward [expr {!$forward}]
  }
  return $order
}

set strips [lsort -command by_x $acq_flops]
set total  [llength $strips]
for {set chain 0} {$chain < $acq_chains} {incr chain} {
  set first [expr {$chain * $total / $acq_chains}]
  set last  [expr {($chain + 1) * $total / $acq_chains - 1}]
  set order($chain) [walk [lrange $strips $first $last]]
}
set order($::scan_fe_chain) [walk $fe_flops]

# A synchronizer's first stage is moved to just ahead of its second stage,
# so that its output still reaches no other flop and no chain ends on it.
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  set kept {}
  foreach flop $order($chain) {
    if {[string match $::sync_first_stage [$flop getName]]} {
      set first_stage([[[$flop findITerm Q] getNet] getName]) $flop
    } else {
      lappend kept $flop
    }
  }
  set order($chain) $kept
}
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  set linked {}
  foreach flop $order($chain) {
    set data [[$flop findITerm D] getNet]
    if {$data ne "NULL" && [info exists first_stage([$data getName])]} {
      lappend linked $first_stage([$data getName])
      unset first_stage([$data getName])
    }
    lappend linked $flop
  }
  set order($chain) $linked
}
if {[array size first_stage]} {
  error "scan: synchronizer first stages without a second stage: [array names first_stage]"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set report [open $::results/scan_chains.rpt w]
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order($chain) {
    [$flop findITerm SCD] connect $previous
    set previous [net_of $flop Q]
  }

  # The RTL ties each scan output low until it is stitched. A tie that
  # synthesis shared with other logic stays, under a name of its own, since
  # a net named as the port would meet the port's own net in a netlist.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  } elseif {$tie_net ne "NULL"} {
    $tie_net rename "scan_out_${chain}_tie"
  }
  $scan_out connect $previous

  set clock [expr {$chain == $::scan_fe_chain ? "clk_fe" : "clk_acq"}]
  puts $report "chain $chain $clock [llength $order($chain)]"
  foreach flop $order($chain) {
    puts $report "  [$flop getName]"
  }
  puts "scan: chain $chain on $clock, [llength $order($chain)] flops"
}
close $report
