..
   ==========================================================================
   signoff_6.rst : release 1.0 sign-off runs, both configurations
   ==========================================================================

=====================================================
Run record: release 1.0 sign-off runs, clean builds
=====================================================

1. Runs
=======

Three runs of the sign-off command judged the layout of the IR ECO with its
band straps at 30% of the Metal5 tracks, each in a clean checkout of main,
at eight router threads:

* Runs 19 and 20: ``make signoff`` at commit ``51bfa19``, with ``--record``.
  It rebuilt the block from RTL to GDS, ran the IR ECO stage on the routed
  database, built the views of the ECO layout, ran both configurations side
  by side, and then the project's own checks on both layouts.
* Run 21: ``signoff run signoff/acq_engine_eco.toml`` alone on the layout of
  runs 19 and 20, at commit ``7b409b3``, after the open row of the ECO's
  drop goal was cleared.
* Runs 22 and 23: ``make signoff`` at commit ``faf94c6``, the release,
  with the release bars (``--release``) and no ``--record``.

The final DEF of runs 22 and 23 has the same MD5 sum as that of runs 19
and 20 before the ECO (``4269fceb...``) and after it (``fee60313...``), and
the figures of the two builds below are equal to the last digit.

2. Verdicts
===========

In runs 19 and 20 every check of both configurations passed but the ECO's
``goals``, which failed only because ``signoff/pending`` still held the row
of its drop goal, met in that run at 5.78 mV against 6.09 mV:

.. code-block:: text

   SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL acq_engine_eco (not signed off): 29 passed; failed: goals; not applicable:
                rebuilt, levels, faults, record
           fail pending/ir_drop_mv: nothing fails under the pending row
                acq_engine_eco:goals:ir_drop_mv: remove the row

With the row removed, run 21 read:

.. code-block:: text

   SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs 22 and 23 read, with the record of runs 19 and 20
compared within its bounds:

.. code-block:: text

   SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

At the release bars the design's own bench alone counts: it covers 99.7% of
lines and 99.2% of branches, and catches 86.7% of all mutants (at least
85%) and 90% of the control mutants (at least 70%). Mutants 6 and 97, which
the macro fault bench catches, count as survivors there beside 4, 16, 24
and 92 (``runs/mutants.rst``).

3. Figures
==========

The figures of the release runs, printed by ``python3 runs/signoff_record.py
figures build/signoff/acq_engine build/signoff/acq_engine_eco``, are given
in the table below; acq_engine is the routed layout before the ECO and
acq_engine_eco the layout after it.

============================= ============ ==============
Figure                        acq_engine   acq_engine_eco
============================= ============ ==============
Setup slack, slow corner      1.169 ns     1.138 ns
Setup slack, shift mode, slow 7.056 ns     7.084 ns
Hold slack, fast corner       0.071 ns     0.037 ns
Hold slack, shift mode, fast  0.071 ns     0.037 ns
Hold slack, slow corner       0.176 ns     0.129 ns
Virus power                   80.6 mW      80.9 mW
Clock power                   13.2 mW      13.4 mW
Worst static drop             7.61 mV      5.78 mV
Worst static drop, share      0.63%        0.48%
Cycles a bin                  13,565       13,565
Synthesized cells             40,623       40,623
Placed cells                  48,169       48,169
Utilization                   56.2%        56.2%
Wire length                   3,721,718 um 3,726,929 um
Router violations             0            0
DRC violations (decks)        0            0
============================= ============ ==============

The ECO's own check (``make eco-check``) read, before and after, against
80% of each rail's worst drop before:

.. code-block:: text

   VDD worst tile (mV)               7.30      5.22      5.84
   VDD tiles over the bound                       0         0
   VSS worst tile (mV)               7.61      5.78      6.09
   VSS tiles over the bound                       0         0
   worst clock cell (mV)             7.61      5.78      6.09
   PASS ir-goal: every tile within 80% of its rail's worst drop before, and the worst clock cell 24.0% lower

The stage added 40 TopMetal1 straps, 47 Metal5 straps in 454 segments
(24,590 um, 2.44% of the track length in its regions), 14,826 rail stacks
and 1,415 crossing vias, moved 382 clock cells and rerouted 8,772 nets. The
worst drop of the ECO layout lies at (1,711, 666) um on VDD and (1,745,
419) um on VSS, 0.48% of the supply against the 1.6% limit.

4. Worst paths
==============

The paths below were printed by ``runs/signoff_record.py path`` from the
reports of the ECO layout in the release run, functional mode. The worst
setup path at the slow corner is the reset input's budget, a
``set_max_delay`` of one period from the port register reference:

.. code-block:: text

   Startpoint: rst_acq_n (input port clocked by clk_acq)
   Endpoint: u_reset_acq.stage1$_DFF_PN0_
   Path Group: path delay
   Path Type: max
                       0.0907    0.0011    2.7599 ^ u_search_core.u_peak.row[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                 4.2830    7.0429 ^ input external delay
                                           7.2225   data arrival time
                                 8.5660    8.5660   max_delay
                                -0.2056    8.3604   library recovery time
                                           8.3604   data required time
                                           1.1379   slack (MET)

The worst register path of ``clk_acq`` at the slow corner:

.. code-block:: text

   Startpoint: rsp_tready (input port clocked by clk_acq)
   Endpoint: u_control.u_error_counter.high[8]$_DFFE_PP0P_
   Path Group: clk_acq
   Path Type: max
                       0.0907    0.0011    2.7599 ^ u_search_core.u_peak.row[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                 3.7000    6.4599 ^ input external delay
                                           9.2044   data arrival time
                       0.1073    0.0007   11.0554 ^ u_control.u_error_counter.high[8]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   10.8054   clock uncertainty
                                 0.0000   10.8054   clock reconvergence pessimism
                                -0.3294   10.4760   library setup time
                                          10.4760   data required time
                                           1.2715   slack (MET)

The worst hold path at the fast corner, into the write data of a grid bank:

.. code-block:: text

   Startpoint: u_search_core.u_accumulator.wr_data[75]$_DFF_P_
   Endpoint: u_search_core.u_grid2.u_macro
   Path Group: clk_acq
   Path Type: min
        1   25.5424    0.0720    0.0996    0.7402 ^ u_search_core.u_accumulator.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0232    0.0015    1.0284 ^ u_search_core.u_accumulator.wr_data[75]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                           1.1697   data arrival time
                       0.0259    0.0014    0.7493 ^ u_search_core.u_grid2.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                 0.0500    0.7993   clock uncertainty
                                -0.0185    0.7808   clock reconvergence pessimism
                                 0.3517    1.1325   library hold time
                                           1.1325   data required time
                                           0.0372   slack (MET)

Before the ECO the same hold path read +0.071 ns. The clock cells that the
ECO moved delay the bank's clock by 37 ps at the fast corner (0.712 to
0.749 ns at ``B_CLK``) and the launching register's by 4 ps, which takes
34 ps from this path.

5. Own checks
=============

In the release run every own check passed, and each fault target was
caught:

* On the layout before the ECO: the floorplan rules (8 of 8) and their bad
  input, the scan shift through 8 chains of 7,373 flops, the four-state
  reset, the BIST netlist simulation (fail map 0000) with their faults,
  equivalence of the netlist with the RTL, utilization and skew, and the
  drop at the clock cells, each with its bad input.
* On the ECO layout: the same netlist simulations, equivalence,
  utilization and skew and the clock-cell drop (5.22 mV on VDD, 5.78 mV on
  VSS, against 14.4 mV), the ECO's goal check above and its fault case
  (``make eco-goal-fault``: the layout before the ECO misses the goal), the
  views check (102 LEF pins against 102 DEF pins, 188 port paths of each
  corner's Liberty model within 25 ps of the flat routed timing) and its
  four faults, and the IR maps.

Runs 19 and 20 gave the same own-check results.

6. Not checked
==============

The typical corner is timed by sign-off alone. The run was made at eight
router threads only. The shift mode's Liberty model is not written
(``doc/integration.rst``, section 10).
