..
   ==========================================================================
   ir_eco.rst : IR drop ECO on the routed database
   ==========================================================================

=================================================
Run record: IR drop ECO on the routed database
=================================================

1. Run
======

The ECO stage (``make eco``, scripts in ``eco/``) was run on a copy of the
routed layout of commit ``f663cbc``, whose DEF is the one that sign-off
read in run 14. The static IR analysis of the sign-off command, on the
virus run at 79.2 mW with five taps a rail, gave the drops below before the
ECO.

::

   drop/VDD  0.5935 % (at most 1.6), 7.12 mV at clkbuf_leaf_189_clock_trunk13394 (1907.11, 975.517)
   drop/VSS  0.62025 % (at most 1.6), 7.44 mV at clkbuf_leaf_206_clock_trunk13394 (1574.58, 237.834)

Both limits are met with a wide margin. The ECO clears the hot spots as the
specification asks, and its own goal is that no 10 um tile of either rail
stays above 80% of that rail's worst drop before it (5.70 mV on VDD, 5.95 mV
on VSS), and that the worst clock-cell drop falls by at least 20%.

2. Diagnosis
============

The hot tiles are 4,600 on VDD and 3,954 on VSS, and they fill the whole
height of the block from x = 1,480 to 2,210 um, where the FFT banks meet
the butterflies and the twiddle macro. That is halfway between the taps at
x = 1,385 and 2,285 um. The drop is nearly flat across the height there,
so the current comes sideways from the taps' straps, and TopMetal1 runs
the other way. Sign-off's per-segment currents show two parts. About
2.7 mV is lost next to each of the two taps, where every rail stack under
the tap's strap carries up to 180 uA through its four cuts a level
(21 ohm a stack). The rest is lost sideways on the Metal5 straps and the
Metal1 rails, while the stacks in the hot region itself carry only about
10 uA each.

3. Fix
======

The stage reads the hot tiles from sign-off's voltages and works over their
span and one and a half strap pitches of one net on each side, which takes
in the straps of the two taps. It finds every strap, rail and via of the
frozen grid by query. Within that region it:

* adds a TopMetal1 strap midway between each pair of neighbouring straps,
  of the western strap's net (20 straps),
* adds Metal5 straps of the band's width in the middle of cell rows,
  segment by segment between crossings with same-net straps, where the
  global route's guides leave the tracks free in every gcell, held in this
  run to 15% of the band's tracks and given to the nets in turn (29 straps
  in 133 segments, 6,655 um),
* gives each rail crossing of a strap of its net three stacks across the
  strap, where the frozen grid has one (9,992 stacks), with the side stacks
  ending on Metal5 and joined to the middle stack by a bar,
* moves each clock buffer, inverter and gate of a hot tile to the coolest
  free tile within 25 um (384 cells; the trunk buffers, held by
  set_dont_touch, stay).

The nets that crossed an added shape or reach a moved cell lose their
wiring and are routed again by an incremental global route and the
detailed router, and the fill is laid again.

The first three grid variants in the table below were measured by
sign-off's ``ir`` check alone, on the grid before rerouting. The last is
the stage as it stands, measured on the routed ECO layout.

=========================================================== ========= =========
Variant                                                     VDD (mV)  VSS (mV)
=========================================================== ========= =========
none (before the ECO)                                       7.12      7.44
straps, Metal5 straps, one stack a crossing                 5.82      6.05
as above, three stacks with the frozen top via              4.97      5.22
as above, side stacks with a narrow top via of their own    6.29      5.80
side stacks ending on Metal5, joined by a bar (routed)      5.18      5.43
=========================================================== ========= =========

One stack a crossing misses the goal on both rails, because the stacks at
the taps' straps stay the bottleneck. The frozen top via spans the whole
strap, so beside the middle it stands out of the strap and breaks the
TopMetal1 width rule (8,044 markers at detailed routing). A narrow top via
of the side stacks is clean, but the sign-off analysis then splits the strap
into narrow strips between the vias and reads it as more resistive, so that
variant did worse than one stack a crossing. A side top via whose upper
metal was shifted back to cover the strap exactly read the same, 6.29 and
5.80 mV. Ending the side stacks on
Metal5 keeps every via to the strap on its middle line.

4. Results
==========

The figures before and after the ECO are given in the table below. Drops,
hot tiles and clock cells are from sign-off's ``ir`` check and the ECO's
own check (``make eco-check``); timing is from sign-off's ``slack`` check,
before from run 14 and after from a run with ``--only
frozen,slack,electrical,clocks`` on the ECO layout.

=========================================== ============== ==============
Figure                                      Before         After
=========================================== ============== ==============
Worst drop VDD                              7.12 mV        5.18 mV
Worst drop VSS                              7.44 mV        5.43 mV
Hot tiles VDD (over 5.70 mV)                4,600          0
Hot tiles VSS (over 5.95 mV)                3,954          0
Worst clock-cell drop VDD                   7.12 mV        5.18 mV
Worst clock-cell drop VSS                   7.44 mV        5.43 mV
Metal5 track length taken in the region     n/a            1.46%
Global route overflow                       0              1 edge, 1 track
Wire length                                 3,765,063 um   3,775,701 um
Power, virus run                            79.17 mW       79.42 mW
Setup func, slow / typical / fast           0.876 / 2.157  0.848 / 2.137
                                            / 2.878 ns     / 2.867 ns
Hold func, slow / typical / fast            0.386 / 0.241  0.390 / 0.232
                                            / 0.123 ns     / 0.111 ns
Setup shift, slow / typical / fast          7.038 / 7.663  7.049 / 7.668
                                            / 8.007 ns     / 8.010 ns
Hold shift, slow / typical / fast           0.386 / 0.241  0.390 / 0.232
                                            / 0.123 ns     / 0.111 ns
Cells moved                                 n/a            384
Nets rerouted                               n/a            7,173
=========================================== ============== ==============

The worst clock cell drops 27% less, and the worst drop on each rail falls
by 27%. The own check reads:

::

   VDD worst tile (mV)               7.12      5.18      5.70
   VSS worst tile (mV)               7.44      5.43      5.95
   worst clock cell (mV)             7.44      5.43      5.95
   PASS ir-goal: every tile within 80% of its rail's worst drop before, and the worst clock cell 27.0% lower

The Metal5 straps take six tracks each where they run, and 1.46% of the
region's Metal5 track length. The incremental global route left one gcell
edge one track over its adjusted capacity, with free tracks on it, and the
detailed router ended with no violation. It inserted 67 layer jumpers for
antennas on the rerouted nets, and check_antennas then found none. Sign-off
counts 7,173 rerouted nets, the stage 7,105 whose wiring it removed; the
difference is the router's own rip-up around them. The ECO stage itself
ran in 34 s, the GDS merge in 7 s and each sign-off ``ir`` run in 330 to
420 s.

5. Layout with evenly spaced taps
=================================

The stage was then run on a copy of the layout of commit ``428d355``, with
the die of 4,500.00 x 1,126.44 um and the taps evenly spaced along the
centreline. Its hot tiles are 4,337 on VDD and 4,769 on VSS. Beside the
main region between the taps at x = 1,350 and 2,250 um, the VSS tiles of
one row reach from the west edge to x = 640 um, so the stage now groups
the hot tiles into regions along the block (here x = -140 to 1,050 um and
1,320 to 2,430 um) and works in each. With the band straps held to 15% of
the Metal5 tracks, VDD met its bound but VSS did not, as the table below
shows. The whole sign-off run of commit ``428d355``, whose stage still took
the hot tiles as one region, read 6.575 mV.
VSS gains most from the Metal5 straps, since its drop was limited by the
sideways path and not by the stacks, and each row now goes to the net
with less new strap so far.

=========================================== ========= ========= =========
Band straps                                 VDD (mV)  VSS (mV)  Routed
=========================================== ========= ========= =========
none (before the ECO)                       7.30      7.61      yes
15% of the tracks, rows in turn             5.26      6.64      yes
15% of the tracks, rows to the shorter net  5.37      6.66      no
30% of the tracks, rows to the shorter net  5.22      5.78      yes
=========================================== ========= ========= =========

The stage now takes 30%. The bounds are 5.84 mV on VDD and 6.09 mV on VSS,
and the figures of the routed run are given in the table below, before from
the whole sign-off run of the layout before the ECO and after from runs
with ``--only`` on the ECO layout.

=========================================== ============== ==============
Figure                                      Before         After
=========================================== ============== ==============
Worst drop VDD                              7.30 mV        5.22 mV
Worst drop VSS                              7.61 mV        5.78 mV
Hot tiles VDD (over 5.84 mV)                4,337          0
Hot tiles VSS (over 6.09 mV)                4,769          0
Worst clock-cell drop VDD                   7.30 mV        5.22 mV
Worst clock-cell drop VSS                   7.61 mV        5.78 mV
Metal5 track length taken in the regions    n/a            2.44%
Global route overflow                       0              0
Wire length                                 3,721,718 um   3,726,929 um
Power, virus run                            80.61 mW       80.91 mW
Setup func, slow / typical / fast           1.169 / 2.347  1.138 / 2.328
                                            / 3.011 ns     / 2.998 ns
Hold func, slow / typical / fast            0.176 / 0.119  0.129 / 0.079
                                            / 0.071 ns     / 0.037 ns
Setup shift, slow / typical / fast          7.056 / 7.670  7.084 / 7.685
                                            / 8.007 ns     / 8.016 ns
Hold shift, slow / typical / fast           0.176 / 0.119  0.129 / 0.079
                                            / 0.071 ns     / 0.037 ns
Cells moved                                 n/a            381
Nets rerouted                               n/a            8,875
=========================================== ============== ==============

The stage added 40 TopMetal1 straps, 47 Metal5 straps in 454 segments
(24,590 um), 14,826 rail stacks and 1,415 vias where the new straps cross,
in 42 s. The incremental global route left an overflow of 174 after its
first pass and none after its own passes, and the detailed router ended
with no violation after 116 layer jumpers for antennas. The worst clock
cell drops 24% less. Hold at the fast corner fell from 0.071 to 0.037 ns,
mostly because the moved clock cells change the leaves' arrival, and is
the figure to watch on later layouts.

6. Checked and not checked
==========================

On both ECO layouts, sign-off's ``frozen``, ``ir``, ``power``, ``grid``,
``routing`` and ``antenna`` checks passed in one run, ``slack``,
``electrical`` and ``clocks`` in another, and ``drc`` and ``lvs`` (the
kit's decks) in a third. The project's ``clock-ir`` check passed on both,
as did the ECO's goal check and its fault target (``make eco-goal-fault``,
which must fail the layout before the ECO). The ``frozen`` check keeps
logic, ports, pins, outline, placement and the clock tree, and lets the
moved clock cells change. On the layout of evenly spaced taps it read:

::

   PASS  frozen       7 of 7 items passed, 81 s
         note: placement: frozen.except allows 381 changes
         note: clock_tree: frozen.except allows 381 changes
   PASS  drc          3 of 3 items passed, 2588 s
   PASS  lvs          13 of 13 items passed, 508 s

The ``goals`` check needs the figures of the whole run. Run with ``--only``
on the baseline ECO, its item on the worst drop passed and its other items
had no figure, so it stopped in error. When this section was written the
whole sign-off run of the ECO configuration had not been made with the 30%
setting; it was made later and passed (runs 20 to 23,
``runs/signoff_6.rst``), with equivalence and the netlist simulations of
the ECO netlist. Before those runs equivalence, the
netlist simulations and the other logic checks were not run on either ECO
netlist, which holds the same cells and connections. On the baseline, the
stage gave the same DEF and netlist twice from the same input (740 s for
``make eco eco-check eco-goal-fault`` from an empty work folder). The
baseline figures of sections 1 to 4 were made with the 15% setting and the
baseline's own taps, which the configuration no longer holds, so they were
not measured again with 30%.

The IR maps of both rails before and after, ``doc/ir_map_VDD_before.png``,
``doc/ir_map_VSS_before.png``, ``doc/ir_map_VDD_after.png`` and
``doc/ir_map_VSS_after.png``, are drawn by the project's map script from
the sign-off runs of the layout with evenly spaced taps, with the 30%
setting.
