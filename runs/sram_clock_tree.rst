..
   ==========================================================================
   sram_clock_tree.rst : SRAM clock arrival and the clock tree plan
   ==========================================================================

=====================================================
Run record: SRAM clock arrival and the clock tree plan
=====================================================

1. Runs
=======

Six clock trees were built on the placed database of commit ``cb1318e``
(hold -0.636 ns at the slow corner with ideal clocks, all into SRAM inputs)
before the clock tree stage was written. Each was timed on placement
estimates before any repair. Runs 1 and 2 had no trunk and a bound of
150 ps on skew. Runs 3 to 5 had the buffered trunk to the band's centre and
a bound of 100 ps. The arrivals are the mean of early and late at the
register clock pins, and the SRAM offset is that of the SRAM clock pins
from the register mean, both at the slow corner.

The results are given in the table below.

=== =============================================== ========== ========== ============ ============
Run SRAM clock pins                                 Skew       SRAM       Hold slow    Hold fast
=== =============================================== ========== ========== ============ ============
1   in the register tree                            0.094      -0.10      -0.684       -0.302
2   as run 1, with a useful skew of 1.2 ns          0.094      -0.10      -0.684       -0.302
3   in the register tree, behind a buffer of theirs 0.094      n/a        -0.693       -0.393
4   tree of their own from the trunk's end          0.085      -0.38      -0.386       -0.233
5   tree of their own from the third trunk buffer   0.085      -0.64      -0.163       -0.122
6   tree of their own from the second trunk buffer  0.085      -0.76      -0.062       -0.105
=== =============================================== ========== ========== ============ ============

All figures are in ns. The SRAM offset of run 3 was not measured, since its
hold showed the buffer balanced like any sink. A seventh build gave each
clock gate's output net a tree of its own (``-clk_nets`` with the gated
nets listed). The gated branches were then not balanced against the rest,
and the registers of ``clk_acq`` spread over 1.60 ns at the slow corner, so
that scheme was dropped.

2. Diagnosis
============

The tree builder counts the SRAM clock pins as sinks and balances them with
the registers, so in run 1 the SRAMs were clocked with the registers and
kept the whole hold miss into their address and data inputs. The worst path
of run 1 shows it.

::

   Startpoint: u_search_core.u_accumulator.wr_data[84]$_DFF_P_
   Endpoint:   u_search_core.u_grid2.u_macro
      2.115    clock network delay (propagated), launch
      2.474    data arrival time
      2.300    clock network delay (propagated), capture
      0.948    library hold time
     -0.684    slack (VIOLATED)

A skew on purpose (run 2) was not spent, since the builder keeps it within
the bound on skew, and a buffer ahead of the SRAM pins (run 3) was balanced
in the same way. The SRAM pins were therefore taken off the register tree
and given a tree of their own after the register trees were built. From the
trunk's end that tree took 0.8 ns across the 4.1 mm of the two rows, close
to the register tree's own insertion, which left the SRAMs only 0.38 ns
early. Starting it at the second of the six trunk buffers took them 0.76 ns
early at the slow corner and 0.26 ns at the fast one.

3. Decision
===========

The clock tree stage builds the SRAM tree from the second trunk buffer. The
remaining hold misses, 62 ps at the slow corner and 105 ps at the fast one,
are left to hold repair with its margin of 0.1 ns. The SRAM reads gain that
time, and the inputs pay it from their spare setup of about 5 ns. After the
stage (commit ``f70ab0f``) the placed design met setup by 1.169 ns and hold
by 0.318 ns at the slow corner and 0.100 ns at the fast one.

No tree was built from the first trunk buffer, which would take the SRAMs
earlier still.
