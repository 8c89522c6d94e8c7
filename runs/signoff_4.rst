..
   ==========================================================================
   signoff_4.rst : fourth full sign-off run, from a clean checkout
   ==========================================================================

=================================================
Run record: fourth full sign-off run, clean build
=================================================

1. Run
======

``make signoff`` was run in a clean checkout of commit ``429066e``, beside
the locked limits. It removed the build folder, rebuilt the block from RTL
to GDS and the hand-off views, ran the whole sign-off with ``--record`` on
six cores, and then the project's own checks on the final layout and
netlist. The rebuild took about four minutes and the sign-off run 44, of
which the kit's DRC deck took most. The layout of this build equals that of
the current flow: the final DEF and netlist rebuilt at commit ``7c43d26``
are identical byte for byte, and the GDS differs only in its time stamp.

The sign-off command's last line was:

.. code-block:: text

   SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

The checks that do not apply name no frozen start, no committed view to
compare, no hardened block and no planted fault. The record check wrote its
16 figures to ``runs/signoff.csv``, which equal those of the third run.

2. Figures
==========

The main figures are given in the table below.

======================= ========================================== =====================
Figure                  Value                                      Limit
======================= ========================================== =====================
Setup slack, func       0.876 ns slow, 2.157 typical, 2.878 fast   0 ns
Hold slack, func        0.386 ns slow, 0.241 typical, 0.123 fast   0 ns
Setup slack, shift      7.038 ns slow, 7.663 typical, 8.007 fast   0 ns
Hold slack, shift       0.386 ns slow, 0.241 typical, 0.123 fast   0 ns
Clock slew              78.9 ps at typical                         150 ps
Port register offset    0.135 ns                                   0.5 ns
Clock skew, latency     0.304 ns, 2.819 ns at slow                 not limited
Router and DRC markers  0 and 0                                    0
Power, virus run        79.2 mW                                    not limited
Static IR drop          7.44 mV (0.62%), VSS                       1.6% at virus power
Clock-cell drop         7.12 mV (0.59%) VDD, 7.44 mV (0.62%) VSS   1.2% at virus power
Cells                   40,623 synthesized, 50,609 placed          62,000
Utilization             56.1% placed, 51.9% at the floorplan       starts at 52%
Cycles a bin            13,565                                     14,336
======================= ========================================== =====================

The placed count is that of the routed design without fill, with the clock
trees, the repair and the hold buffers. The clock
cell drop comes from ``make clock-ir`` on the same run's per-pin voltages,
and the maps of both rails are ``doc/ir_map_VDD.png`` and
``doc/ir_map_VSS.png``.

3. Worst paths
==============

The worst setup path at the slow corner and the worst hold path at the fast
corner, in the functional mode, are quoted below. The reports were kept
from run 12, on the same layout, whose slack equals that of this run.

.. code-block:: text

   Startpoint: u_search_core.gen_butterfly[1].u_butterfly.product_q[96]$_DFF_P_
   Endpoint: u_search_core.gen_butterfly[1].u_butterfly.rotated_q[11]$_DFF_P_
   Path Type: max
                       0.0911    0.0022    2.9584 ^ u_search_core.gen_butterfly[1].u_butterfly.product_q[96]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                          10.0182   data arrival time
                       0.0913    0.0012   11.2422 ^ u_search_core.gen_butterfly[1].u_butterfly.rotated_q[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.2325   11.2247   clock reconvergence pessimism
                                -0.3305   10.8942   library setup time
                                          10.8942   data required time
                                         -10.0182   data arrival time
                                           0.8760   slack (MET)

.. code-block:: text

   Startpoint: u_search_core.u_accumulator.wr_data[7]$_DFF_P_
   Endpoint: u_search_core.u_accumulator.grid_data[6]$_DFF_P_
   Path Type: min
                       0.0474    0.0004    1.1132 ^ u_search_core.u_accumulator.wr_data[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                           1.2663   data arrival time
                       0.0258    0.0023    1.2668 ^ u_search_core.u_accumulator.grid_data[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.0771    1.2397   clock reconvergence pessimism
                                -0.0964    1.1433   library hold time
                                           1.1433   data required time
                                          -1.2663   data arrival time
                                           0.1230   slack (MET)

4. Own checks
=============

Every own check passed on the final layout and netlist: the floorplan and
scan rules, scan shift through all eight chains (7,373 flops), the
four-state reset on the netlist and the RTL, memory BIST by packet and by
pin, the equivalence of the final netlist with the RTL, utilization and
skew, the clock-cell drop and the IR maps. Each bad input was caught.

5. Not checked
==============

The drop at 1.25 times the virus power was not simulated. It follows from
the linear scaling of static drop, as the specification derives, and is
9.3 mV at the worst pin. Glitch power is left out of the power figure,
since the activity comes from a run without cell delays.
