..
   ==========================================================================
   current_density.rst : current density of the grid and the clock nets
   ==========================================================================

==========================================================
Run record: current density of the grid and the clock nets
==========================================================

1. Limits
=========

The kit's process specification gives the DC current limits of its metals
in section 2.15, for less than 0.01% failures in 11 years at 105 C
(attachment A, item A.v). The wire figures are per um of drawn width, and
the cut figures per via, which the specification states as mA/Via. The
technology LEF repeats the same numbers under DCCURRENTDENSITY. For a cut
layer the LEF standard reads that keyword per square micron, which would
make the Via1 to Via4 limits 28 times lower. The checks take the process
specification's unit, since the figures are the same and only that document
names the unit. For wires narrower than 0.36 um (Metal1) or 0.3 um (Metal2
to Metal5) the specification gives a fixed current instead, which is higher
than the figure per um times the width. The LEF gives only the latter, so
the checks take the width rule at every width, the stricter of the two.

The slow corner is at 125 C. The kit gives no temperature model, so the
figures are moved from 105 C to 125 C by Black's equation. The kit's
metals are an aluminium alloy, not copper: the technology LEF's sheet
resistance times the drawn thickness gives about 4.6 uOhm cm for Metal2 to
Metal5 and 4.2 uOhm cm for TopMetal1, against about 2 for copper, and the
vias are plugs whose wear-out is set by the aluminium at their ends. For
Al-Cu lines the activation energy usually lies between 0.7 and 0.9 eV and
the current exponent is 2. The checks take 0.9 eV, the stricter end of
that range, since a higher energy gives a smaller factor, and an exponent
of 2. The factor is 0.500, as before, so the limits and every ratio of
this record stand unchanged. The limits used are in the table below
(``checks/current_limits.py``).

=========== ==================== ================== ====================
Layer       105 C, 11 years      125 C              Grid width or cuts
=========== ==================== ================== ====================
Metal1      1 mA/um              0.5 mA/um          0.44 um rails
Metal2-5    2 mA/um              1.0 mA/um          2 and 5 um straps
TopMetal1   15 mA/um             7.5 mA/um          10 um straps
Via1-4      0.4 mA a cut         0.2 mA a cut       4 to 90 cuts
TopVia1     1.4 mA a cut         0.7 mA a cut       1 to 55 cuts
TopVia2     10 mA a cut          5 mA a cut         chip side
TopMetal2   16 mA/um             8 mA/um            chip side
=========== ==================== ================== ====================

With a current exponent of 1 the factor would be 0.250, and every ratio
below would double.

2. Supply grid
==============

2.1 Method
----------

``make grid-current`` solves each rail of the delivered layout
(``build/flow/10_eco.def``) and ``make grid-current-before-eco`` that of
``9_final``. ``checks/grid_current.py`` builds each rail from the DEF: the
Metal1 rails, the Metal5 and TopMetal1 straps, the ECO's bars and the
SRAMs' Metal4 supply pins from their LEF, each as a chain of pieces between
the points where vias, loads or taps meet it, with the kit's sheet
resistance. Each via array is one piece of its cut resistance over its
cut count. The load is each instance's power in sign-off's analysis of the
virus run of that layout (``power/instances.tsv``) times 1.25, over 1.2 V.
A cell draws its current from the rail under its supply pin at its middle,
and an SRAM along those of its pin shapes that vias reach. Each tap holds a
square of its strap, 10 um long, at the supply. The rail is solved by
conjugate gradients to a relative residual of 1e-9, and the current of
every piece is set against its limit.

The check fails on a line of the DEF, LEF, power or tap file that it
cannot read, on a load that reaches no tap, on a residual above 1e-9, on a
layer of the layout with no solved piece, when the taps together miss the
load by more than 1%, and on any piece above its limit.

OpenROAD's grid analysis (``analyze_power_grid -enable_em``) also writes a
current for each piece of its own model, and the IR analysis of sign-off
leaves such a file for each rail. It was not used, because its Metal1
figures are not currents of the drawn rails. That model joins each cell's
supply pin to the rail at both ends of the cell, so the rail is bypassed
under every cell. On ``10_eco`` at 1.25 times the virus power, its file
gave 0.368 mA on the 1.6 um rail piece at (829.96, 873.18) um, between
pieces of under 1 uA, and the pin voltages along that rail differ by
0.31 mV over 75 um, where 0.368 mA in a 0.44 um rail would take 8.5 mV.
Read as rail currents, 72 Metal1 pieces of VSS stood above their limit,
up to 1.67 times. Its drop is lower for the same reason: 7.2 mV on VSS at 1.25 times
the virus power against 9.33 mV in the project's solve.

2.2 Results
-----------

The figures of this record come from ``make grid-current``, ``make
grid-current-before-eco`` and ``make clock-current`` at commit ``8dc70fb``,
whose reports the release 1.2 run (runs 26 and 27, ``signoff_8.rst``)
repeated line for line.

Both layouts pass. The worst piece of each rail and layer of the delivered
layout is given in the table below, at 1.25 times the virus power
(101.137 mW, 84.281 mA a rail).

====== ========== ============ ======= ======== ============ ======== =====================
Rail   Layer      Size         Pieces  Ratio    Current (mA) Limit    Place (um)
====== ========== ============ ======= ======== ============ ======== =====================
VDD    Metal1     0.44 um      58,446  0.705    0.155        0.220    1,362.50, 567.00
VDD    Metal4     2.81 um      3,720   0.032    0.090        2.809    451.29, 628.12
VDD    Metal5     2.00 um      16,434  0.754    1.508        1.999    2,262.50, 580.23
VDD    TopMetal1  10.00 um     6,884   0.217    16.274       74.960   2,250.00, 555.05
VDD    TopVia1    11 cuts      6,810   0.326    2.507        7.696    2,250.00, 580.23
VDD    Via1-4     4 cuts       11,184  0.134    0.107        0.800    3,150.00, 544.32
VSS    Metal1     0.44 um      58,418  0.822    0.181        0.220    1,406.76, 563.22
VSS    Metal4     2.81 um      3,608   0.032    0.091        2.809    495.52, 603.12
VSS    Metal5     2.00 um      17,052  0.839    1.677        1.999    1,412.50, 553.77
VSS    TopMetal1  10.00 um     6,887   0.224    16.779       74.960   2,300.00, 556.94
VSS    TopVia1    11 cuts      6,813   0.351    2.703        7.696    2,300.00, 553.77
VSS    Via1-4     4 cuts       11,122  0.128    0.103        0.800    2,295.76, 563.22
====== ========== ============ ======= ======== ============ ======== =====================

The hottest pieces stand beside the second and third taps of each rail, as
the ten worst show.

.. code-block:: text

   rail  layer      piece       size          ratio  current mA  limit mA  where (um)
   VSS   Metal5     wire        2.00 um      0.8392      1.6774    1.9989  (1412.50, 553.77)
   VSS   Metal5     wire        2.00 um      0.8311      1.6614    1.9989  (2312.50, 553.77)
   VSS   Metal1     wire        0.44 um      0.8222      0.1808    0.2199  (1406.76, 563.22)
   VSS   Metal1     wire        0.44 um      0.8216      0.1806    0.2199  (1406.76, 570.78)
   VSS   Metal1     wire        0.44 um      0.8202      0.1803    0.2199  (1410.36, 570.78)
   VSS   Metal1     wire        0.44 um      0.8122      0.1786    0.2199  (1415.02, 563.22)
   VSS   Metal1     wire        0.44 um      0.8084      0.1777    0.2199  (1412.50, 555.66)
   VSS   Metal1     wire        0.44 um      0.7893      0.1736    0.2199  (1414.68, 570.78)
   VSS   Metal1     wire        0.44 um      0.7880      0.1733    0.2199  (1419.34, 570.78)
   VSS   Metal1     wire        0.44 um      0.7760      0.1706    0.2199  (1410.24, 548.10)
   PASS grid-current 10_eco: every piece within its limit, worst ratio 0.8392 (VSS wire on Metal5 at (1412.50, 553.77))

Each rail solved in about 3,200 iterations to a residual of 3.6e-10 or
less, and the taps together carry the load to within 0.0001%. The tap
currents are given in the table below.

====== ======== ============ ============ ============
Rail   Tap x    Current (mA) Share (%)    Sign-off (mA)
====== ======== ============ ============ ============
VDD    450      6.505        7.7          10.11
VDD    1,350    26.515       31.5         23.47
VDD    2,250    32.903       39.0         30.51
VDD    3,150    14.955       17.7         14.58
VDD    4,050    3.403        4.0          5.61
VSS    500      7.251        8.6          10.12
VSS    1,400    27.224       32.3         24.34
VSS    2,300    32.369       38.4         29.60
VSS    3,200    14.549       17.3         15.77
VSS    4,100    2.889        3.4          4.45
====== ======== ============ ============ ============

The last column is sign-off's own split at the virus power, scaled by 1.25
(the integration notes, section 4.1). The two differ by up to 3.6 mA a tap
because the two models of the rails differ, so the chip's connections are
sized for the larger of the two.

The layout before the ECO passes too, at a worst ratio of 0.673 (VDD
Metal1 at (1,350.96, 536.76) um), with its worst Metal5 piece at 0.549.
The ECO's new Metal5 straps beside the taps draw more of each tap's current
across the band, which raises the worst Metal5 ratio from 0.549 to 0.839
and lowers the worst stack from 0.274 to 0.134.

3. Clock nets
=============

``make clock-current`` lists the nets of the clk_acq and clk_fe trees from
each port through buffers, inverters and gates (``checks/clock_current.tcl``)
and judges them in ``checks/clock_current.py``. Each net's capacitance is
the largest total of wire and pins over the three corners' SPEF views and
Liberty, and each tree runs at the fastest clock of either mode on its port:
116.741 MHz for clk_acq (the SDC's rounded period) and 20 MHz for clk_fe,
from the shift clock. The average current 2CVf at the fast corner's
1.32 V counts the charge of both edges with no credit for the reversal of
the current. The whole of it is held to the weakest wire and the weakest
via of the net, and only a net that fails that bound would be judged piece
by piece by the current downstream. The RMS current takes each edge as a
rectangle of charge CV over the driver's shorter output transition at the
fast corner. It is reported and not judged, and neither are peak current
and self-heating, since the kit gives no limit for them.

All 1,635 nets pass (1,591 of clk_acq and 44 of clk_fe), as the lines below
give.

.. code-block:: text

   clock    net                     driver         fanout  C (fF) corner f (MHz) Iavg (mA) t (ps) Irms (mA) binding piece limit (mA) ratio
   clk_acq  clknet_5_2_0__00863_    sg13g2_buf_16       5  284.92 slow   116.741   0.08781   42.5   0.88169 Metal5/0.20um     0.1999 0.439
   layer       pieces worst ratio  piece            net
   Metal2       13640       0.439  Metal2/0.20um    clknet_5_2_0__00863_
   Metal3        9938       0.434  Metal3/0.20um    clknet_4_3__f_macro_clock
   Via1         10639       0.439  Via1/1cut        clknet_5_2_0__00863_
   PASS clock-current: 1635 nets of clk_acq and clk_fe, worst ratio 0.439 at net clknet_5_2_0__00863_

A 0.20 um wire and a single cut have the same limit, 0.2 mA, so every layer
reads the same worst net. The clk_fe tree is at 0.044 at most.

4. Bad inputs
=============

Each check was seen to fail on a bad input once, as the lines below from
``make grid-current-fault`` and ``make clock-current-fault`` show. The first
cuts the TopVia1 array that joins the hottest band strap to the middle VDD
tap strap, 17 um north of the tap, to a single cut in a copy of the
delivered DEF. The second raises the slow-corner wire capacitance of the
net of highest ratio 11.9 times in a copy of its SPEF.

.. code-block:: text

   cut: the VDD TopVia1 array via5_6_10000_2000_1_11_840_840 at (2250.00, 580.23) keeps one cut in build/grid-current/fault.def
   FAIL grid-current fault: VDD via array on TopVia1 (1 cut) at (2250.00, 580.23) carries 0.7996 mA, 1.14 times its limit of 0.6996 mA
   PASS grid-current-fault: the array left with one cut is the one piece named over its limit
   FAIL clock-current: 1 of 1635 nets over the limit: clknet_5_2_0__00863_
   PASS clock-current-fault: clknet_5_2_0__00863_ over its limit was caught, and no other net

5. Not checked
==============

Peak and RMS currents and self-heating are not judged, since the kit gives
no limits for them. Signal nets other than the clock trees are not judged.
The clock check holds each net's whole current to its weakest piece and
takes the fast-corner transitions from one session with all three corners
loaded, which gives the RMS figures only. Metal pieces inside the cells and
SRAMs are not judged, apart from the SRAMs' Metal4 supply pins. The grid's
limits rest on the assumed temperature model of section 1. With a current
exponent of 1 the worst pieces would stand at 1.68 (Metal5) and 1.64
(Metal1) times their limits.
