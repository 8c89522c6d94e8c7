..
   ==========================================================================
   grid_2_1_trials.rst : trial grids for the full-duty virus load
   ==========================================================================

============================================================
Run record: trial grids for the full-duty virus load
============================================================

1. Method
=========

With the power virus at full duty, the grid's worst pieces of release 2.0
go over their DC limits, and the IR ECO can't be relied on to clear them
(review of the release 2.1 plan, finding R23). The trials below size a
change of the grid script at its cause. None of them is in the flow.

Each candidate of ``trials/grid_candidates.tcl`` is laid by
``trials/grid_trial.tcl`` on copies of the release 2.0 layouts, both before
the IR ECO (``9_final``) and after it (``10_eco``), and on the layout of a
trial ECO driven by the full-duty map. Both rails are then solved by
``checks/grid_current.py`` at 1.25 times the virus power of each instance,
from sign-off's power analysis of the virus run on that same layout. Each
layout is solved at the measured power and with the power scaled to a
virus power of 115 mW, the top of the plan's range, by a factor of
1.25 x 115 / measured. The tap square stays 10 um long on a wider strap
(``--tap-um 10``), since the chip's TopVia2 array is sized for the frozen
strap. The shapes laid on a routed copy cross signal wires, which the solve
does not read.

Each candidate is also laid on a copy of the grid stage, and the flow's own
global placement, placement, clock tree and global route stages follow in
the copy folder. The first global route of that stage is repeated with the
router's full report, and the tracks of every gcell are compared with the
unchanged grid within 150 um of each of the three central tap pairs
(x = 1,350/1,400, 2,250/2,300 and 3,150/3,200 um) and 150 um of the
centerline. A gcell counts as full where the tracks used on Metal5, by
signal wires, supply shapes and the layer's adjustment, reach its capacity.

The runs were made with the commands below, with the layout folder and the
power files of sign-off's ``acq_engine_fast`` and ``acq_engine_eco``
configurations at each grade.

.. code-block:: text

   make -j3 grid-trial GRID_TRIAL_THREADS=2 GRID_TRIAL_LAYOUT=<layout folder> \
     GRID_TRIAL_POWER_9_final=<power of 9_final> GRID_TRIAL_POWER_10_eco=<power of 10_eco>
   make -j3 grid-trial-solve GRID_TRIAL_THREADS=2 GRID_TRIAL_LAYOUT=<trial ECO folder> \
     GRID_TRIAL_STAGES=10_eco GRID_TRIAL_CANDIDATES="none tap_30 tap_30_rows" \
     GRID_TRIAL_POWER_10_eco=<power of the trial ECO>
   make grid-trial-detailed GRID_TRIAL_THREADS=4 GRID_TRIAL_LAYOUT=<layout folder>

At 116.736 MHz the solves took ``GRID_TRIAL_LOADS=measured`` and the
candidates none and tap_30 alone.

2. Lateral and own current
==========================

A run is the stretch of one wire between two connections, where a
connection is any node with a via, a tap, a branch or a joint to another
shape. Only cell loads sit inside a run. Of the current in a rail or strap
piece, the lateral part is the current that enters its run at one
connection and leaves it at the other, and the own part is the rest, drawn
by the cells of the run. Wherever lateral current flows through a run, its
cells are all fed from the end where that current enters. A via array hands
its current to its landing, the first node beyond it that is not the bare
pad of a via stack. Its own part is its share of the load that the landing
feeds directly (cells on that node and the own loads of the runs that leave
it), and the rest passes on. A piece is called lateral where the lateral
part is the larger. ``make grid-current-explain-fault`` checks this split on
a small hand-made layout with known currents, and fails on a split that
calls every piece lateral or ignores the current passing through a run.

3. Release 2.0 figures
======================

The figures of release 2.0 and of finding R23 are reproduced by the solve of
``10_eco`` with the instance power of sign-off's analysis of that layout
(83.86 mW at 131.072 MHz), as the table below shows. With the power of the
layout before the ECO (83.55 mW) the two ratios read 0.8811 and 0.7752.

=============================================== ================= ===============================
Figure                                          Release 2.0       This solve
=============================================== ================= ===============================
Worst piece, VSS rail at (2,288.84, 555.66) um  0.893             0.8925, 0.1962 mA
Metal5 band strap at (2,312.50, 553.77) um      0.778             0.7781, 1.5553 mA
Westmost ECO stack under the tap strap          0.107 mA          0.1068 mA (Via1, 2,295.76 um)
Busiest taps, VDD x = 2,250 and VSS x = 2,300   34.30, 33.65 mA   34.30, 33.65 mA
Worst piece before the ECO                      n/a               0.7902, VSS rail at 2,299.96 um
=============================================== ================= ===============================

The worst piece carries 0.1018 mA lateral and 0.0945 mA own. Its run reaches
from the ECO's stack at 2,229.24 um to the westmost stack under the tap
strap, and lateral current leaves it at the west end, so the tap end feeds
the whole run. The own part is therefore the whole run's load, about twice
the half run that R23 counted, and the piece is 52% lateral. The westmost
stack carries 0.1068 mA, of which 0.0514 mA feeds that run's cells and
0.0554 mA passes on. The other 0.0894 mA reaches the piece along the rail
from the two stacks east of it. Before the ECO the worst piece is own, with
0.1135 mA for the cells of its 100 um run and 0.0602 mA lateral. The band
straps carry no cells, so every Metal5 piece is lateral.

4. Full-duty load on the layouts of release 2.0
===============================================

The full-duty virus drew 113.74 mW on ``9_final``, 114.14 mW on ``10_eco``
and 114.15 mW on the trial ECO at 131.072 MHz, and 101.31, 101.67 and
101.68 mW at 116.736 MHz. The trial ECO, driven by the full-duty map of
131.072 MHz, added 36 TopMetal1 straps, 40 band straps (19,000 um), 13,116
via stacks and moved 327 clock cells, against 35, 40, 12,850 and 316 in
release 2.0. Its solve at 131.072 MHz lists the pieces over their limits
below, all lateral. The ECO layout of release 2.0 has the same 16 pieces,
within 0.003 of these ratios.

.. code-block:: text

   rail layer   ratio  current mA  own mA  lateral mA  class    where (um)
   VSS  Metal1  1.1307   0.2486    0.1002   0.1484     lateral  (2288.84, 555.66)
   VSS  Metal1  1.1255   0.2475    0.0991   0.1484     lateral  (2281.80, 555.66)
   VDD  Metal5  1.0832   2.1653    0.0000   2.1653     lateral  (1362.50, 565.11)
   VSS  Metal1  1.0764   0.2367    0.1011   0.1355     lateral  (2291.12, 563.22)
   VSS  Metal5  1.0654   2.1297    0.0000   2.1297     lateral  (1412.50, 553.77)
   VSS  Metal5  1.0649   2.1287    0.0000   2.1287     lateral  (2312.50, 553.77)
   VDD  Metal1  1.0470   0.2302    0.0572   0.1730     lateral  (2254.40, 567.00)
   VDD  Metal1  1.0470   0.2302    0.0572   0.1730     lateral  (2255.16, 567.00)
   VDD  Metal5  1.0461   2.0910    0.0000   2.0910     lateral  (2262.50, 565.11)
   VSS  Metal5  1.0391   2.0772    0.0000   2.0772     lateral  (1412.50, 542.43)
   VSS  Metal1  1.0344   0.2274    0.0045   0.2230     lateral  (1405.20, 563.22)
   VSS  Metal1  1.0140   0.2230    0.0000   0.2230     lateral  (1410.84, 563.22)
   VSS  Metal1  1.0140   0.2230    0.0000   0.2230     lateral  (1416.60, 563.22)
   VSS  Metal1  1.0140   0.2230    0.0000   0.2230     lateral  (1418.40, 563.22)
   VSS  Metal1  1.0140   0.2230    0.0000   0.2230     lateral  (1419.94, 563.22)
   VSS  Metal1  1.0116   0.2224    0.0058   0.2166     lateral  (1404.48, 555.66)

At 116.736 MHz both ECO layouts keep two of these pieces over, the VSS rail
at 2,288.84 and 2,281.80 um at up to 1.007 and 1.002 (about 0.132 mA
lateral and 0.089 mA own). Before the ECO one piece is over at 131.072 MHz,
the VDD rail at (2,248.56, 627.48) um at 1.002, with 0.1900 mA own and
0.0304 mA lateral, and none at 116.736 MHz (0.893). The Metal5 band straps
beside the taps reach 1.084, above the plan's estimate of 0.97 to 1.07.

5. Cause
========

The tap current enters the TopMetal1 strap in a 10 um square and spreads
north and south along a strap of 10 um. The rows at the tap's height
therefore see the largest difference between the tap strap and the next
strap of the net, which is untapped and, after the ECO, only 25 or 75 um
away. The rails and band straps of those rows carry that difference as
lateral current. A wider tap strap spreads the tap current along the
strap before it turns sideways, and halves the lateral part of the worst
rail. Added Metal5 beside the tap shares the lateral current with the
rails, but the rails keep most of theirs, because the difference between
the straps stays. More rail stacks under the tap strap raise the rails'
lateral current, as the 2.0 ECO's stacks did. Once the lateral part is
small, the worst pieces are the own loads of hot runs of 66 to 100 um,
fed from one end.

6. Candidates
=============

The candidates are given in the table below. Metal5 tracks count 6 for
each 2 um strap, its width and spacing in tracks of 0.42 um, as the ECO
counts them, and are those of the copy of the grid stage.

============== ================================================= ========= ========= ==========
Candidate      Change near each of the ten taps                  Metal5    Metal5    Other
                                                                 straps    track um
============== ================================================= ========= ========= ==========
none           release 2.0 grid                                  0         0
m5_rows        two Metal5 straps of 2 um per net in the rows     16        20,160    48 TopVia1
               nearest the centerline, 100 um each way from the                        arrays
               tap strap, with a TopVia1 array at each strap of
               the net (the plan's candidate)
m5_rows_4      as m5_rows, four straps per net                   28        35,280    84 TopVia1
                                                                                       arrays
tap_30         TopMetal1 tap strap 30 um wide over the whole     0         0         10 wider
               height of the block                                                     straps
tap_30_half    as tap_30, 200 um each way from the tap           0         0         as tap_30
tap_30_rows    tap_30 and m5_rows                                16        20,160    as both
tap_30_stacks  tap_30 and a rail stack 12 um each side of the    0         0         1,586
               middle of the tap strap at every rail                                   stacks
tap_30_stitch  tap_30 and the three rails per net nearest the    30        27,000    360 stacks
               centerline doubled on Metal5 for 75 um each way,                        of Via1
               joined every 10 um                                                      to Via4
============== ================================================= ========= ========= ==========

7. Solve figures
================

The solve at the full-duty power scaled to 115 mW is given in the table
below. Ratios at the measured power (113.7 to 114.1 mW) are 0.7% to 1.1%
lower. The worst piece and its split are those after the 2.0 ECO, and the
drops and the busiest taps (VDD x = 2,250 and VSS x = 2,300 um) are the
solve's own, after the ECO, at 1.25 times the load.

============== ======= ======= ======= ==== ============================= ============ =============
Candidate      After   After   Before  Over Worst piece after the ECO,    Drop VDD,    Busiest taps
               2.0     trial   ECO          own and lateral (mA)          VSS (mV)     (mA)
               ECO     ECO
============== ======= ======= ======= ==== ============================= ============ =============
none           1.138   1.139   1.014   17   VSS 2,288.84, 555.66,         13.17, 12.94 47.43, 46.54
                                            0.1004 and 0.1499
m5_rows        1.045   n/a     0.959   3    same, 0.1004 and 0.1293       12.76, 12.13 47.49, 46.92
m5_rows_4      1.008   n/a     0.919   2    same, 0.1004 and 0.1213       12.16, 11.84 47.82, 47.05
tap_30         0.837   0.838   0.884   0    VDD 2,244.28, 627.48,         10.04, 9.62  49.19, 48.49
                                            0.1554 and 0.0286
tap_30_half    0.900   n/a     0.939   0    same, 0.1554 and 0.0424       10.68, 10.28 48.85, 48.04
tap_30_rows    0.821   0.822   0.857   0    same, 0.1554 and 0.0251       9.90, 9.35   49.19, 48.58
tap_30_stacks  0.929   n/a     0.981   0    VSS 2,284.96, 555.66,         9.85, 9.43   49.12, 48.40
                                            0.1004 and 0.1039
tap_30_stitch  0.804   n/a     1.013   9    VDD 2,244.28, 627.48,         9.85, 9.45   49.37, 48.66
                                            0.1554 and 0.0214
============== ======= ======= ======= ==== ============================= ============ =============

The count of pieces over is that of the worse layout. At 116.736 MHz and
the measured load, tap_30 gives 0.740 after either ECO and 0.778 before it.
On the release 2.0 map scaled to 115 mW, whose load is more concentrated
near the taps, the worst pieces after the ECO were 1.213 unchanged, 1.121
(m5_rows), 1.084 (m5_rows_4), 0.906 (tap_30), 0.966 (tap_30_half), 0.883
(tap_30_rows) and 1.018 (tap_30_stacks).

8. Global route near the central taps
=====================================

The global route of each candidate is given in the table below. Every
stage passed, with no overflow left, and setup is that of the global route
stage at the slow corner. Metal5 use is the share of tracks taken in the
window of each central tap pair, with the unchanged grid in parentheses.

============== =========== ===== ======== ======================================= ===========
Candidate      Overflow,   Left  Setup    Metal5 use at x = 1,350, 2,250 and      Full gcells
               first       over  (ns)     3,150 um (%)
               routes
============== =========== ===== ======== ======================================= ===========
none           12,505      none  +0.104   51.2, 56.3, 52.0                        5, 1, 0
m5_rows        12,513      none  +0.074   52.4 (51.2), 57.3 (56.3), 53.0 (52.0)   5, 5, 0
m5_rows_4      12,521      none  +0.069   53.1 (51.2), 58.0 (56.3), 53.8 (52.0)   3, 11, 0
tap_30         12,505      none  +0.104   as none                                 5, 1, 0
tap_30_half    12,505      none  +0.104   as none                                 5, 1, 0
tap_30_rows    12,513      none  +0.074   as m5_rows                              5, 5, 0
tap_30_stacks  12,550      none  +0.010   52.3 (51.2), 57.3 (56.3), 52.9 (52.0)   5, 1, 0
tap_30_stitch  13,007      none  +0.124   52.5 (51.2), 58.0 (56.3), 53.1 (52.0)   8, 2, 0
============== =========== ===== ======== ======================================= ===========

The unchanged candidate gave the same first global route as the layout of
release 2.0, so the copies are placed as that layout is. TopMetal1 carries
no signal and the wider straps add no via, so tap_30 routes exactly as the
unchanged grid. Its copy was also taken through the
flow's detailed routing, which ended with no violation, the same wire
length of 3,769,966 um and setup of +0.261 ns against +0.263 ns. The
picture ``runs/grid_2_1_congestion.png`` shows Metal5 use around the three
central taps, the unchanged grid above and m5_rows below, from blue
(empty) through green and yellow to red (full), with the tap columns
marked in white. The new straps run at the centerline, and near the tap
at x = 2,250 um they fill 4 more gcells.

9. Rejected candidates
======================

* m5_rows and m5_rows_4, the plan's candidate. The added straps leave the
  difference between the tap strap and its neighbours, so the worst rail
  keeps 81% to 86% of its lateral current, at 1.045 and 1.008 after the ECO.
  They take 20,160 and 35,280 Metal5 track um at the central taps, where
  the band is about 56% used.
* tap_30_half. The tap strap's drop beyond 200 um from the tap still drives
  lateral current, and the worst piece stays at 0.900 after the ECO and
  0.939 before it.
* tap_30_stacks. More stacks under the tap strap feed more lateral current
  into the rails (0.1039 mA on the worst VSS rail against 0.0809 mA with
  tap_30), 0.929 after the ECO and 0.981 before it. Their Metal5 pads add
  45 tracks of first-route overflow and cost 94 ps of setup at global route.
* tap_30_stitch. The doubled rails carry their run's current on Metal5, but
  hand it back to a single rail where the doubling ends. Before the ECO the
  VDD rail at (2,179.60, 574.56) um then carries 0.2046 mA lateral, at
  1.013, and 9 pieces are over. It also takes 27,000 track um and 360 stacks
  through Metal2 to Metal4.
* tap_30_rows. It meets the target, but gains only 0.016 after the ECO and
  0.027 before it on tap_30 for 20,160 Metal5 track um and 4 more full
  gcells at the central tap, since the worst piece left is own current.

10. Proposal
============

The TopMetal1 strap under each of the ten taps is widened from 10 um to
30 um over the whole height of the block, centered on the tap. Nothing else of
the grid changes. At the full-duty load scaled to 115 mW the worst piece is
0.837 of its limit after the 2.0 ECO and 0.838 after the trial ECO, and
0.884 before the ECO. The next pieces after the ECO are at 0.825 and 0.820.
The worst piece left is own current of a hot run (VDD rail at (2,244.28,
627.48) um, 0.1554 mA own and 0.0286 mA lateral), and the Metal5 band
straps beside the taps fall from 1.09 to 0.56. The change takes no routing
track and no via, global and detailed routing are unchanged, and the
solve's own drop after the ECO falls from 13.2 to 10.0 mV on VDD. The
busiest tap rises from 47.43 to 49.19 mA at 1.25 times 115 mW (x =
2,250 um). Both need 10 TopVia2 cuts at 5 mA a cut, where the tap table of the
integration notes gives 7, so that table must be restated for the full-duty
load. The wider strap leaves room for a larger TopVia2 array.

Sign-off's power analysis understates the macros, which it charges at the
product of two enable duties (``runs/virus_full_duty.rst``, section 3).
With the macros counted under the specification's pin rules the full-duty
virus draws 122.52 mW at 131.072 MHz, above the 115 mW of the target. At
that load (``checks/macro_power.py --joint-instances``, then ``make
grid-trial-solve`` with ``GRID_TRIAL_LOADS=measured``) tap_30 gives 0.855
after the trial ECO and 0.894 before the ECO, against 1.176 and 1.030 for
the unchanged grid, so the proposal holds near 0.9 at the higher load too.

The strap stays below the 35 um at which the kit asks for slits, keeps
5 um from the ECO's straps at 25 um from the tap, and raises the
TopMetal1 area by 0.22 mm2.

11. Not checked
===============

* The candidates were solved on the placement and ECO of release 2.0. A
  new layout with the changed grid, its ECO and its own power analysis
  were not made, and neither were its timing at both grades and its
  sign-off. The ECO on the changed grid sees a lower drop and may choose
  other tiles and straps near the taps.
* Sign-off's IR analysis was not run on any candidate, and the drops above
  are the project's own solve, which reads higher than sign-off's.
* The kit's DRC and density decks were not run on the wider straps. The
  router's checker does not judge TopMetal1.
* The solve models each strap along its length only, and joins the wider
  strap to the frozen one at their vias.
* A via array's split shares the load at its landing in proportion to the
  current arriving there. Memory supply pins draw at their via points, so
  their pieces read as lateral.
* The remaining worst pieces after the ECO lie in the 75 um runs that the
  ECO leaves west of each tap strap, where it gives each new strap the net
  of the strap west of it. That rule was not varied.
* Congestion was read at global route only, within 150 um of the three
  central tap pairs.
