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

3. Own checks
=============

Every own check passed on the final layout and netlist: the floorplan and
scan rules, scan shift through all eight chains (7,373 flops), the
four-state reset on the netlist and the RTL, memory BIST by packet and by
pin, the equivalence of the final netlist with the RTL, utilization and
skew, the clock-cell drop and the IR maps. Each bad input was caught.

4. Not checked
==============

The drop at 1.25 times the virus power was not simulated. It follows from
the linear scaling of static drop, as the specification derives, and is
9.3 mV at the worst pin. Glitch power is left out of the power figure,
since the activity comes from a run without cell delays.
