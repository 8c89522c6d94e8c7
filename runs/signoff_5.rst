..
   ==========================================================================
   signoff_5.rst : release 1.0 sign-off run, both configurations
   ==========================================================================

=====================================================
Run record: release 1.0 sign-off run, clean build
=====================================================

1. Run
======

``make signoff`` was run in a clean checkout of commit ``428d355``. It
rebuilt the block from RTL to GDS, ran the IR ECO stage (``make eco``) on
the routed database, built the views of the ECO layout, ran both sign-off
configurations side by side with ``--record``, and then the project's own
checks on each layout. The verdict lines were:

.. code-block:: text

   SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL acq_engine_eco (not signed off): 29 passed; failed: goals; not applicable:
                rebuilt, levels, faults, record

The routed layout before the ECO is signed off. The ECO layout passes every
check of the locked limits, and misses only its own goal, a worst drop of
5.57 mV (80% of VDD's drop before the ECO in the layout it was set from).
It reached 5.21 mV on VDD but 6.58 mV on VSS. That miss stands in
``signoff/pending``.

2. Figures
==========

The figures of both configurations are given in the table below.

=============================== ================== ==================
Figure                          Before the ECO     After the ECO
=============================== ================== ==================
Setup slack, slow corner        1.169 ns           1.136 ns
Hold slack, fast corner         0.071 ns           0.052 ns
Register clock skew, slow       0.129 ns           0.136 ns
Clock slew at registers         73.5 ps            76.9 ps
Port register offset            0.063 ns           0.058 ns
Virus power                     80.6 mW            80.9 mW
Worst static drop, VDD          7.30 mV            5.21 mV
Worst static drop, VSS          7.61 mV (0.63%)    6.58 mV (0.55%)
Cycles a bin                    13,565             13,565
Synthesized cells               40,623             40,623
Die                             4,500.00 x 1,126.44 um, 3.995 to 1
=============================== ================== ==================

3. Worst paths
==============

The worst setup path at the slow corner and the worst hold path at the
fast corner of the layout before the ECO, functional mode:

.. code-block:: text

   Startpoint: rst_acq_n (input port clocked by clk_acq)
   Endpoint: u_reset_acq.stage1$_DFF_PN0_
   Path Type: max
                       0.0619    0.0016    2.7318 ^ u_search_core.gen_butterfly[0].u_butterfly.product_q[99]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                           7.1920   data arrival time
                                           8.3612   data required time
                                          -7.1920   data arrival time
                                           1.1691   slack (MET)

.. code-block:: text

   Startpoint: u_search_core.u_accumulator.wr_data[75]$_DFF_P_
   Endpoint: u_search_core.u_grid2.u_macro
   Path Type: min
                       0.0232    0.0015    1.0246 ^ u_search_core.u_accumulator.wr_data[75]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                           1.1660   data arrival time
                       0.0259    0.0014    0.7120 ^ u_search_core.u_grid2.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                -0.0185    0.7435   clock reconvergence pessimism
                                 0.3516    1.0951   library hold time
                                           1.0951   data required time
                                          -1.1660   data arrival time
                                           0.0709   slack (MET)

The worst hold path at the fast corner after the ECO:

.. code-block:: text

   Startpoint: u_search_core.u_accumulator.wr_data[75]$_DFF_P_
   Endpoint: u_search_core.u_grid2.u_macro
   Path Type: min
                       0.0231    0.0015    1.0284 ^ u_search_core.u_accumulator.wr_data[75]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                           1.1697   data arrival time
                       0.0259    0.0014    0.7343 ^ u_search_core.u_grid2.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                -0.0181    0.7662   clock reconvergence pessimism
                                 0.3517    1.1179   library hold time
                                           1.1179   data required time
                                          -1.1697   data arrival time
                                           0.0518   slack (MET)

4. Own checks
=============

On the layout before the ECO, the floorplan rules (8 of 8) and their bad
input, the scan shift, four-state reset and BIST netlist simulations with
their faults, equivalence, utilization and skew, and the clock-cell drop
passed, and each fault target was caught. On the ECO layout the netlist
simulations, equivalence, utilization and skew and the clock-cell drop
passed. The ECO's own goal check failed on VSS:

.. code-block:: text

   FAIL ir-goal: 2751 VSS tiles above 6.09 mV, worst 6.58 mV
   FAIL ir-goal: worst clock cell 6.58 mV, above 6.09 mV

Because that target failed, make did not go on to ``eco-goal-fault`` and
``views-check`` in the same call. ``views-check-fault`` and ``ir-map`` ran
and passed. The views check passed on the layout of commit ``37eac45``
(``runs/views.rst``), not in this run.

5. Not checked
==============

The ECO was tried once on this layout. Its four grid variants were judged
on the earlier layout of run 14 (``runs/ir_eco.rst``), where it met the
goal on both rails. On this layout the VSS hot tiles span x = 10 to
2,280 um, twice the VDD span, and the ECO region did not lower them enough.
