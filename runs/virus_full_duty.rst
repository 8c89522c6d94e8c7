..
   ==========================================================================
   virus_full_duty.rst : the virus at full duty and its load
   ==========================================================================

=========================================================
Run record: the power virus at full duty and its load
=========================================================

1. Change
=========

In release 2.0 the steady state of the virus run was paced by its captures.
Each search held four bins and then waited in the control unit for the next
capture, which the testbench fills at one sample per ``clk_fe`` cycle, 0.5
ms at either grade. The power window held the same twelve bins at both
grades, so the power rose 1.7% where the clock rose 12.3%, and sign-off's
macro power fell from 22.14 to 20.44 mW.

The virus run now keeps the engine in a run in every cycle of its window
(testbench notes, section 3). Each steady search holds one bin more than
fit in the fill of a capture, five bins at both grades. The samples of
each capture after the fourth start as a result releases a buffer, one
priming search of the steady length comes before the window, and the window
runs from the acceptance of the first of three steady searches to the result
of the last. The run fails if a window search waits for its capture,
reports another capture's start count or meets a dropped sample. The one-bin
and case searches and the arithmetic of ``bin_cycles`` are those of release
2.0, which still gives 13,565 cycles.

The busy figure is the sum of SEARCH_RESULT word 7 over the window's
searches as a share of the window's ``clk_acq`` cycles. Word 7 counts a run
from the start of its first bin to the end of its peak search and leaves
out any wait for a capture. The table below gives it for the released virus,
measured once on a scratch copy of the 2.0 testbench that prints the same
figure over its own window, and for the new one.

=========== ================ =========== =========== ===================
Grade       Virus            Window      In a run    virus_busy_pct
                             (cycles)    (cycles)
=========== ================ =========== =========== ===================
116.736 MHz release 2.0      202,214     166,038     82.12
131.072 MHz release 2.0      223,720     166,038     74.22
116.736 MHz full duty        206,786     206,733     99.97
131.072 MHz full duty        206,786     206,733     99.97
=========== ================ =========== =========== ===================

The locked goal ``bench_virus_busy_pct`` of at least 99 passes in the bench
and goal checks of ``acq_engine`` and ``acq_engine_fast``. With four bins a
search (``+virus_bins=4``) the run fails on waits of about 10,150 cycles at
7.629 ns. Coverage (99.82% of lines, 99.40% of branches) and mutants (30 of
30 drawn, 19 of 20 in control logic, control mutant 92 surviving) are those
of release 2.0. The twelve runs take 19.9 s together in sign-off's build at
8.566 ns, where the virus run went from about 2.0 to 3.1 s.

The clear of the clip flag by ``rst_acq_n`` during a running transform is
now a case of the ``reset_acq`` run (review R25). The run resets
``clip_start`` alone in the magnitude phase of its third block, after its
first clipped sum, and the clip sites require the event
``reset_in_transform``. The copy of the RTL without the reset clear fails
there from a start of zeros with "clip flag is 1 while the reset is in
effect".

The runs of the testbench against release 2.0 are given in the table
below. The code of every run not named there is unchanged, and the only
edits they share are new constants.

============== =========== =========== ==================================================
Run            Simulated,  Wall time   Change against release 2.0
               8.566 ns    (sign-off)
============== =========== =========== ==================================================
virus          3.9 ms      3.1 s       priming search, three five-bin searches at full
                                       duty, captures queued at each result, the wait,
                                       start count and dropped-sample checks, and
                                       ``FIGURE virus_busy_pct`` (2.0: 3.0 ms, 2.0 s)
reset_acq      1.7 ms      1.1 s       ``clip_start`` reset alone in the magnitude phase
                                       of its third block, then recovery, and a
                                       watchdog of 3.5 ms (2.0: 0.8 ms, 0.6 s)
all others     as 2.0      as 2.0      none
============== =========== =========== ==================================================

2. Runs
=======

Run 64 rebuilt the release 2.0 layout and its IR ECO from commit
``54769b2`` (``make gds`` and ``make eco``), whose flow is that of 2.0. Its
stage figures and the ECO's hot tiles (7.58 mV on VDD and 11.51 mV on VSS
before it) equal those of the 2.0 record. Runs 65 to 68 measured power and
drop on the 2.0 virus, on the layouts before and after that ECO at both
grades (``--only power,ir``), and gave the figures of the 2.0 record
(82.45 and 83.86 mW, 5.78 and 5.86 mV after the ECO). Runs 69 to 72 did
the same with the full-duty virus at commit ``652d7a3``. Run 73 made the
2.0 ECO again on a copy of the layout before it, driven by the full-duty
map at 131.072 MHz, and runs 74 and 75 measured it at both grades.

Runs 85 to 87 were ``make signoff`` from a clean checkout of commit
``84e65d0`` with the release bars, the flow of release 2.0 and the
full-duty virus, so its ECO was driven by the full-duty map and gave the
layout, drops and timing of run 73 (setup +0.293 ns at 131.072 MHz and
+0.983 ns at 116.736 MHz, hold +0.076 ns). Every check of the three
configurations passed but the figure record, which holds the 2.0 virus and
failed on the figure ``bench_virus_busy_pct``, which it lacks, the window
times and the power. Of the project's own checks, ``grid-current`` failed at
1.131 and its bad-input case ``grid-current-fault`` failed because the
clean layout is already over its limits, and every other one passed. The
clock nets of that ECO layout gave 0.643. These misses stand in
``signoff/pending``:

.. code-block:: text

   FAIL  record       15 of 19 items passed, 0 s
   SIGNOFF FAIL acq_engine_fast (not signed off): 30 passed; failed: record
           fail power_mw: 114.15, recorded as 83.863 (within 1.68)
   FAIL grid-current 10_eco: VSS wire on Metal1 (0.44 um) at (2288.84, 555.66)
        carries 0.2486 mA, 1.13 times its limit of 0.2199 mA
   PASS grid-current 9_final: every piece within its limit, worst ratio 0.8927

Run 88 repeated ``acq_engine_fast`` on the same layout without the release
bars and with those rows, and ended ``SIGNOFF OPEN acq_engine_fast (not
signed off): 30 passed; open: record``.

3. Power by component
=====================

3.1 Release 2.0
---------------

The components of sign-off's power analysis (typical corner, parasitics of
the layout after the ECO) are given in the table below for runs 66 and 68.
The energy is the power times the window, 1.7322 ms at 116.736 MHz and
1.7068 ms at 131.072 MHz, in which the engine does the same work.

=============== ========= ========= ======= ========== ========== =========== ===========
Component       116.736   131.072   Change  Energy     Energy     Clock part  Work part
                (mW)      (mW)              116.736    131.072    116.736 /   116.736 /
                                            (uJ)       (uJ)       131.072     131.072
=============== ========= ========= ======= ========== ========== =========== ===========
Internal        65.36     66.09     +1.1%   113.22     112.81     n/a         n/a
Switching       17.08     17.75     +4.0%   29.58      30.30      3.90 / 4.38 13.18/13.37
Leakage         0.02      0.02      0       0.03       0.03       n/a         n/a
Clock           15.35     16.29     +6.1%   26.60      27.80      6.54 / 7.34 8.82 / 8.95
Sequential      35.36     37.36     +5.6%   61.26      63.76      13.58/15.24 21.79/22.11
Combinational   9.59      9.77      +1.9%   16.62      16.68      0.35 / 0.39 9.25 / 9.38
Macro           22.14     20.44     -7.7%   38.35      34.89      n/a         n/a
Total           82.45     83.86     +1.7%   142.82     143.13     n/a         n/a
=============== ========= ========= ======= ========== ========== =========== ===========

Each component but the macros' splits exactly into a part that follows the
clock and a part that follows the work. Solving P = a f + b / T for the two
grades gives the last two columns. Most of the clock tree and the sequential
power sit behind the clock gates of the search core and follow the work, so
the clock component rose 6.1%, not 12.3%. The combinational power is nearly
all work and rose with the shorter window alone. The internal and total
figures hold the macros and can't be split this way.

The macro power fell because sign-off's analysis takes the enables of each
SRAM port as independent. The kit's models charge the read and write energy
of a port on its clock pin under conditions such as ``A_MEN & !A_WEN &
A_REN``, and the timer knows only the duty of each pin, so it takes the
probability of a read as the product of the MEN and REN duties. The
specification's pin rules (REN and WEN only with MEN, never together, held
by the memory sites of the second bench) make the true probability the REN
duty alone. ``checks/macro_power.py`` sums each macro's pin energies from
the run's activity both ways. The independent sum reproduces sign-off's
macro power within 0.3% at every run of this record, which shows how that
figure is made, and the sum under the pin rules is the power that the
macros draw. The FFT banks read for 72.9% of the 2.0 window at 116.736 MHz,
so sign-off charged them 72.9% of their energy. At 131.072 MHz the same
reads fill a smaller share of a window with more cycles, so the charge fell
again, and the product of the two duties fell faster than the clock rose.
The table below gives both sums.

=========================== ============ ============ ============ ============
Macro power                 2.0,         2.0,         Full duty,   Full duty,
                            116.736      131.072      116.736      131.072
=========================== ============ ============ ============ ============
Sign-off (mW)               22.14        20.44        32.69        36.71
Independent sum (mW)        22.10        20.40        32.64        36.65
Under the pin rules (mW)    32.88        33.37        40.15        45.09
Energy under the rules (uJ) 56.95        56.95        71.13        71.13
=========================== ============ ============ ============ ============

Under the pin rules the macro energy of the 2.0 window is 56.95 uJ at both
grades, so it follows the work exactly. The 2.0 virus power with the macros
so counted would have been 93.19 mW at 116.736 MHz and 96.79 mW at 131.072
MHz.

3.2 Full duty
-------------

The table below gives the same components for the full-duty virus on the
2.0 ECO layout (runs 70 and 72), with the figure that the split of section
3.1 predicts from release 2.0 when the work part is scaled by the busy
share.

=============== ========= ========= ======= ========== ========== ========== ==========
Component       116.736   131.072   Change  Energy     Energy     Predicted  Predicted
                (mW)      (mW)              116.736    131.072    116.736    131.072
                                            (uJ)       (uJ)       (mW)       (mW)
=============== ========= ========= ======= ========== ========== ========== ==========
Internal        81.72     91.74     +12.3%  144.77     144.73     n/a        n/a
Switching       19.94     22.38     +12.3%  35.32      35.31      19.94      22.39
Leakage         0.02      0.02      0       0.04       0.03       0.02       0.02
Clock           17.25     19.36     +12.2%  30.56      30.54      17.27      19.39
Sequential      40.13     45.04     +12.2%  71.09      71.05      40.10      45.03
Combinational   11.60     13.03     +12.3%  20.55      20.56      11.60      13.03
Macro           32.69     36.71     +12.3%  57.91      57.91      n/a        n/a
Total           101.67    114.14    +12.3%  180.11     180.07     n/a        n/a
=============== ========= ========= ======= ========== ========== ========== ==========

The window is 206,786 cycles at both grades, 1.7715 ms and 1.5776 ms, so
every component now rises with the clock, and the energy of the window is
the same at both grades. The split of release 2.0 predicts every component
that it can split within 0.03 mW. Sign-off's macro power is now 81.4% of the
macros' power under the pin rules, since the enables are high for most of
the window. With the macros so counted the virus draws 109.13 mW at 116.736
MHz and 122.52 mW at 131.072 MHz, above the 105 to 115 mW that the plan
took.

4. Load on the release 2.0 layout
=================================

4.1 Power and drop
------------------

The table below gives sign-off's power, the worst static drop of each rail
and the worst drop at a clock buffer, inverter or gate (``make clock-ir``)
on the 2.0 layouts before and after the 2.0 IR ECO, on both viruses. The
limits at the virus power are 19.2 mV anywhere and 14.4 mV at a clock cell,
and the block's own shares in the integration notes are 14.4 mV and 9.6 mV.

=========== ========== ========== ========= ======== ======== ===========
Grade       Layout     Virus      Power     VDD      VSS      Clock cell
                                  (mW)      (mV)     (mV)     (mV)
=========== ========== ========== ========= ======== ======== ===========
116.736 MHz before ECO 2.0        82.15     7.43     10.79    9.27
116.736 MHz after ECO  2.0        82.45     5.24     5.78     5.77
131.072 MHz before ECO 2.0        83.55     7.58     11.51    9.82
131.072 MHz after ECO  2.0        83.86     5.33     5.86     5.85
116.736 MHz before ECO full duty  101.31    9.12     12.06    10.56
116.736 MHz after ECO  full duty  101.67    6.47     7.17     7.16
131.072 MHz before ECO full duty  113.73    10.24    13.54    11.86
131.072 MHz after ECO  full duty  114.14    7.27     8.05     8.04
=========== ========== ========== ========= ======== ======== ===========

Every drop stays within the limits, and after the ECO within the block's
shares. Before the ECO the worst clock cell at 131.072 MHz (11.86 mV, a
trunk buffer at x = 638 um, y = 768 um near the west end) is above the
block's 9.6 mV share. The worst VSS drop before the ECO lies at the west
edge (x = 11 um, y = 768 um), far from the first VSS tap at x = 500 um,
and after the ECO beside the butterflies at x = 1,957 um. Sign-off's ECO
configurations bound the drop after the ECO by 8.63 mV at 116.736 MHz and
9.21 mV at 131.072 MHz, 80% of the worse rail of the 2.0 virus before it,
and the full-duty figures 7.17 and 8.05 mV stay below both.

4.2 Current density
-------------------

The grid was solved by ``make grid-current`` (``checks/grid_current.py``)
with 1.25 times each instance's full-duty power, fed at the ten taps alone.
The clock nets were judged by ``make clock-current`` on the extracted views
of the 2.0 ECO layout, whose load follows 2CVf and not the virus. The table
below gives the worst ratio of each to its limit.

============================ ============= ============= ============= =============
Solve                        116.736,      116.736,      131.072,      131.072,
                             before ECO    after ECO     before ECO    after ECO
============================ ============= ============= ============= =============
Grid, 2.0 virus              n/a           n/a           n/a           0.893
Grid, full duty              0.893         1.006         1.002         1.130
Pieces over the limit        0             2             1             16
Clock nets                   n/a           0.563         n/a           0.632
============================ ============= ============= ============= =============

At 131.072 MHz the worst piece after the ECO is the Metal1 VSS rail at
(2,288.84, 555.66) um, beside the tap at x = 2,300 um, as in release 2.0,
at 1.130 of its limit. Before the ECO the worst piece is a VDD rail at
(2,248.56, 627.48) um, 1.002, and the VSS rail beside the tap is 0.979, so
the ECO raises the current in the rail beside the tap. Section 5 splits the
currents of the ECO layout.

4.3 Tap currents
----------------

The table below restates the tap table of the integration notes (section
4.1) for the full-duty virus at 131.072 MHz on the 2.0 ECO layout. The own
solve is that of section 4.2 at 1.25 times the virus power (142.67 mW), the
sign-off figure is the current of run 72 at each tap square times 1.25, and
the cuts and widths take 5 mA a TopVia2 cut and 8 mA per um of TopMetal2 at
125 C. The last two columns are those of release 2.0.

====== ======== ========= ========= ========= ======== ========= ======== =========
Rail   Tap x    Own solve Sign-off  Design    TopVia2  TopMetal2 2.0      2.0
       (um)     (mA)      (mA)      (mA)      cuts,    width,    cuts     width
                                              min      min (um)           (um)
====== ======== ========= ========= ========= ======== ========= ======== =========
VDD    450      8.74      13.00     13.00     3        1.7       2        1.2
VDD    1,350    37.77     33.50     37.77     8        4.8       6        3.4
VDD    2,250    47.07     44.60     47.07     10       5.9       7        4.3
VDD    3,150    20.34     19.77     20.34     5        2.6       4        2.0
VDD    4,050    4.97      8.01      8.01      2        1.1       2        0.8
VSS    500      9.18      11.91     11.91     3        1.5       2        1.2
VSS    1,400    39.38     36.08     39.38     8        5.0       6        3.5
VSS    2,300    46.19     43.09     46.19     10       5.8       7        4.3
VSS    3,200    19.91     21.49     21.49     5        2.7       4        2.1
VSS    4,100    4.25      6.34      6.34      2        0.8       1        0.7
====== ======== ========= ========= ========= ======== ========= ======== =========

The busiest VDD tap rises from 34.30 to 47.07 mA and needs 10 cuts, the top
of the 9 or 10 that the plan expected. At 116.736 MHz (run 70) the same tap
carries 41.93 mA in the own solve and 39.74 mA by sign-off, 9 cuts, and
the busiest VSS tap (x = 2,300 um) 41.14 and 38.38 mA. With the macros counted under the pin
rules (section 3) it carries 49.68 mA, still 10 cuts. The integration notes
keep the 2.0 table until the grid change is made and released.

5. The 2.0 ECO on the full-duty map
===================================

Run 73 made the 2.0 ECO on a copy of the routed layout before it, driven by
the full-duty map at 131.072 MHz (``make eco ECO_FLOW=build/trial-eco/flow
ECO_WORK=build/trial-eco/eco``). Its hot tiles and additions are set
against those of the 2.0 map in the table below.

=================================== ================ ================
Figure                              2.0 map          Full-duty map
=================================== ================ ================
Worst drop before, VDD / VSS (mV)   7.58 / 11.51     10.24 / 13.54
Hot tiles, VDD / VSS                4,305 / 71       4,381 / 168
TopMetal1 straps added              35               36
Band straps added                   40               40
Via stacks added                    12,850           13,116
Clock cells moved                   316              327
Setup / hold after (ns)             0.307 / 0.077    0.305 / 0.083
=================================== ================ ================

``make eco-check`` passed on it: after the ECO the worst tile is 7.17 mV on
VDD and 8.02 mV on VSS against bounds of 8.19 and 10.83 mV, and the worst
clock cell fell 32.3% to 8.02 mV. Runs 74 and 75 gave 101.68 mW and 7.15 mV
at 116.736 MHz and 114.15 mW and 8.02 mV at 131.072 MHz.

The ECO picks nearly the tiles of the 2.0 map, and the grid's current solve
on its layout at the full-duty power is nearly that of the 2.0 ECO layout:
16 pieces over their limits, the worst at 1.131. The report's
``--explain`` option splits the current of each piece into the part drawn
by the cells of its run, the stretch of the same rail or strap between its
neighbouring via connections, and the lateral part that passes through the
run from one connection to another. Every piece over its limit carries
mostly lateral current, as the table below gives.

======== ========== ======================= ======= ======== ====== ========
Rail     Layer      Piece at (um)           Ratio   Current  Own    Lateral
                                                    (mA)     (mA)   (mA)
======== ========== ======================= ======= ======== ====== ========
VSS      Metal1     2,288.84, 555.66        1.131   0.249    0.100  0.148
VSS      Metal1     2,281.80, 555.66        1.125   0.247    0.099  0.148
VDD      Metal5     1,362.50, 565.11        1.083   2.165    0.000  2.165
VSS      Metal1     2,291.12, 563.22        1.076   0.237    0.101  0.136
VSS      Metal5     1,412.50, 553.77        1.065   2.130    0.000  2.130
VSS      Metal5     2,312.50, 553.77        1.065   2.129    0.000  2.129
VDD      Metal1     2,254.40, 567.00        1.047   0.230    0.057  0.173
VDD      Metal1     2,255.16, 567.00        1.047   0.230    0.057  0.173
VDD      Metal5     2,262.50, 565.11        1.046   2.091    0.000  2.091
VSS      Metal5     1,412.50, 542.43        1.039   2.077    0.000  2.077
VSS      Metal1     1,405.20, 563.22        1.034   0.227    0.004  0.223
VSS      Metal1     1,410.84, 563.22        1.014   0.223    0.000  0.223
VSS      Metal1     1,416.60, 563.22        1.014   0.223    0.000  0.223
VSS      Metal1     1,418.40, 563.22        1.014   0.223    0.000  0.223
VSS      Metal1     1,419.94, 563.22        1.014   0.223    0.000  0.223
VSS      Metal1     1,404.48, 555.66        1.012   0.222    0.006  0.217
======== ========== ======================= ======= ======== ====== ========

All 16 pieces lie within 25 um of the TopMetal1 strap of a central tap
(x = 1,350, 1,400, 2,250 and 2,300 um) and within 12 um of the centerline.
The Metal5 band straps next to a tap carry current from the tap strap to
the neighbouring straps of their net and draw none themselves, and the
Metal1 rails beside the tap carry the same lateral current in parallel.
The whole current of a tap enters its TopMetal1 strap at one square and
must spread along the block on Metal5 and Metal1, since TopMetal2 belongs
to the chip. The ECO's added stacks join more rail to the tap strap and so
draw more of that current into the rails, which is why the worst piece rose
from 1.002 before the ECO to 1.130 after it. With the macros counted under
the pin rules (153.16 mW at 1.25 times) the worst piece is 1.176 and 28
pieces are over their limits.

6. Grid change
==============

The trial grids that size the change are recorded in
``runs/grid_2_1_trials.rst``. The plan's candidate, two or four Metal5
straps a net in the rows beside each tap, leaves the worst piece at 1.045
and 1.008 after the ECO at 115 mW, because the voltage difference between
the tap strap and its neighbours stays and the rails keep most of their
lateral current. The proposal widens the TopMetal1 strap under each of the
ten taps from 10 to 30 um over the whole block height. At 115 mW its worst
piece is 0.837 after the ECO and 0.884 before it, and at the pin-rule load
of 122.52 mW 0.855 and 0.894. It takes no routing track, and its copy
routed without a violation at the same wire length. It is not yet in the
flow.

7. Failed or unchecked
======================

* The testbench is out of the lock for this change and has not been locked
  again, so the record's figures rest on an unlocked bench (review R24).
  The one-bin and case searches and ``bin_cycles`` are those of release
  2.0.
* Sign-off's macro power takes each port's enables as independent and is
  81% of the macros' power under the pin rules at full duty and 67% to
  61% on the 2.0 virus. The drop, current density and tap currents of
  sign-off and of the own solve rest on sign-off's figure. The pin-rule
  sums rest on the same activity and the kit's typical SRAM Liberty, whose
  power figures are scalar, and were checked only against sign-off's own
  independent sum.
* Sign-off's IR analysis was run on the 2.0 layouts and the trial ECO, not
  on any trial grid.
* The clock-net current density was judged on the views of the 2.0 ECO
  layout only, not on the trial ECO.
* The 116.736 MHz grade was solved for current density on the 2.0 layouts
  only.
* The ECO configurations' drop goals (8.63 and 9.21 mV) are still 80% of
  the 2.0 virus's drop before the ECO. On the full-duty virus they would be
  9.65 and 10.83 mV, and they are to be derived again with the new grid.
