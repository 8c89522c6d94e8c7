..
   ==========================================================================
   clock_skew.rst : register clock skew after routing
   ==========================================================================

=================================================
Run record: register clock skew after routing
=================================================

1. Runs
=======

The layout of commit ``f663cbc`` was rebuilt from the clock tree stage to
GDS at four threads, then once for each change below. The fix was then
confirmed on the branch merged with main at commits ``bda92d4`` and
``7829cf8``, whose flow takes sign-off's parasitics at each corner, with a
new outline and a hold margin of 0.03 ns. Each layout was judged by
``signoff run signoff/acq_engine.toml --only clocks,slack``, and the last
ones with ``electrical`` too. Skew is the spread of the registers' clock
arrivals (the mean of early and late at each register clock pin), as the
sign-off clocks check counts it. The arrivals of single pins and nets were
read with the flow's clock report and timer on the sign-off run's own
parasitics, which give the same skew and latency as its report. Figures are
at the slow corner and in ns unless a column says otherwise.

2. Diagnosis
============

2.1 Where the skew grows
------------------------

The tree stage estimated a register skew of 0.086 ns for ``clk_acq``. The
same tree read 0.287 ns with the flow's routed extraction, 0.301 ns with
that extraction's capacitance scaled by 1.12, and 0.304 ns at sign-off. The
growth therefore lies between the placement estimates and the routed wires,
and the difference in extraction adds only 0.017 ns. On global-route
estimates the skew already read 0.362 ns.

The 401 latest registers, at 2.880 to 3.039 ns, all sit below three clock
nets that join the north and south sides of the capture buffer. Their
figures are given in the table below, with the wire delay to their loads on
the south or north side.

=================================== ================= ====== ====== ========= =========
Net                                 Driver            HPWL   Routed Estimated Routed
                                                      (um)   (um)   delay     delay
=================================== ================= ====== ====== ========= =========
``clknet_6_0_0_clock_trunk13394``   register tree     733    1,545  0.027     0.109
``clknet_0__00862_``                capture data gate 795    1,580  0.028     0.087
``clknet_0__00860_``                code gate         745    1,596  0.033     0.085
=================================== ================= ====== ====== ========= =========

The macros block Metal1 to Metal3 and, with their supply pins, nearly all of
Metal4, and Metal5 runs east to west, so no route crosses the capture buffer
from north to south. The first net runs west on Metal5 past the macros' west
end, down Metal4 and back east. The placement estimates, on
which the tree builder balances, ran straight over the macros. The slower
edge at the far buffer then added its own delay, so that the data gate's
registers north of the capture buffer came 0.35 ns later than estimated,
against 0.16 ns for the mean register.

Without the subtrees of these three nets the other 6,764 registers spanned
0.166 ns, against 0.086 ns estimated. That rest is spread over the levels
of the tree. From estimate to sign-off a stage grew by 15 ps at most on
average over its level, and its growth followed the error of its estimated
capacitance (correlation about 0.5). At sign-off the leaf nets carry 0.83
times their estimated capacitance and the nets above them 1.16 times. The
tree builder had also kept part of its skew bound of 0.10 ns for data
paths, and left a tree skew of 75 ps on estimates.

2.2 What was ruled out
----------------------

The clock nets held 214.6 mm of wire, 37.5 mm on Metal2, 41.6 on Metal3,
51.6 on Metal4 and 84.0 on Metal5. The nets above the leaves ran on Metal4
and Metal5, and no leaf net, on Metal2 and Metal3, had more than 5 ps of
wire delay. Layers were therefore no cause. No repair step had put a cell on
a clock net, since every one of the 1,520 clock nets is driven by a tree
buffer, a trunk buffer or a clock gate.

3. Fix
======

Two changes were made, both in the clock tree stage.

- Metal2 and Metal4 are blocked over each macro and its 10 um halo while the
  trees are built and the stage repairs, and the blockages are removed
  before the database is saved. The router never sees them. Estimates then
  lead a net between the two sides round the capture buffer. For the first
  net of the table the estimated wire capacitance rose from 0.109 to
  0.188 pF and the arrival at its south load by 0.08 ns, as routed. On the
  final layout no clock net's wire delay exceeds its estimate by more than
  21 ps, on the port's own net.
- The tree builder's skew bound went from 0.10 to 0.05 ns. The builder then
  reached a tree skew of 43 ps on estimates. A bound of 0.03 ns built the
  same tree.

The trials are given in the table below, each with the sign-off figures of
its layout. Hold buffers are the delay cells of hold repair in the final
database.

===== ========================================= ====== ======= ====== ====== ======
Trial Change                                    Skew   Latency Setup  Hold   Hold
                                                                      fast   buffers
===== ========================================= ====== ======= ====== ====== ======
0     none                                      0.304  2.819   0.876  0.123  841
1     macro blockages                           0.165  2.643   1.074  0.093  972
2     as 1, tree nets on Metal4 and Metal5      0.184  2.469   1.229  0.060  295
3     skew bound 0.05 ns alone                  0.148  2.695   1.031  0.124  863
4     macro blockages and skew bound 0.05 ns    0.121  2.746   0.980  0.081  121
===== ========================================= ====== ======= ====== ====== ======

Trial 4 was kept. In trial 2 the nets above the leaves were held to Metal4
and Metal5 by ``set_routing_layers -clock``. The flow's own extraction read
its skew as 0.153 ns, but sign-off read 0.184 ns, since sign-off's
extraction read the long upper-layer nets up to 40 ps slower than the
flow's. A clock wire resistance given for the tree's estimates changed
nothing, because the tree builder prices clock nets by the layers they will
take. The router's own repair of routed trees was tried on the routed
database of trial 0. It counts the SRAM and clock gate pins, which are early
on purpose, as skew, and its rounds reached a clock slew of 234 ps and a
hold slack of -69 ps before they were undone. It is not used.

4. Results
==========

The figures before and after are given in the table below, for the layout
of ``f663cbc`` and for the branch merged with main at ``7829cf8``, each from
its sign-off run and the flow's clock report on that run's parasitics. The
SRAM offset is that of the SRAM clock pins from the register mean.

======================================= ============== ============== ============== ==============
Figure                                  f663cbc        f663cbc        7829cf8        7829cf8
                                        before         after          before         after
======================================= ============== ============== ============== ==============
``clk_acq`` skew, slow                  0.304          0.121          0.235          0.129
``clk_acq`` skew, fast                  0.157          0.079          0.159          0.083
``clk_acq`` latency, slow               2.819          2.746          2.630          2.601
``clk_acq`` latency, fast               1.175          1.135          1.057          1.066
``clk_fe`` skew, slow                   0.022          0.016          0.021          0.011
``clk_fe`` skew, fast                   0.017          0.012          0.011          0.009
``clk_fe`` latency, slow                1.089          1.165          1.096          1.168
``clk_fe`` latency, fast                0.462          0.511          0.461          0.468
SRAM offset, slow                       -1.02 to -0.90 -1.21 to -1.16 -1.06 to -0.99 -1.03 to -0.96
Port register offset, slow              0.135          0.075          0.054          0.063
Clock slew, typical (ps)                78.9           78.0           75.2           73.5
Clock slew at a register, slow          0.125          0.124          0.117          0.114
Setup slack, slow                       0.876          0.980          1.133          1.169
Hold slack, slow                        0.386          0.276          0.275          0.176
Hold slack, fast                        0.123          0.081          0.062          0.071
Hold buffers                            841            121            999            402
Hold buffers into SRAM inputs           433            21             697            131
Tree buffers, registers                 1,507          1,576          1,478          1,545
Tree buffers, SRAMs                     29             19             40             24
Detailed routing time (s)               78             111            88             77
======================================= ============== ============== ============== ==============

At ``bda92d4`` the same fix took the skew from 0.280 to 0.162 ns, with
setup slack 1.089 and 1.082 ns, fast-corner hold slack 0.089 and 0.064 ns
and 747 and 470 hold buffers. The electrical check passed on the final
layout of ``f663cbc``, with a largest fanout of 8 and no slew or
capacitance over its limit, and the flow's final stage found no router or
antenna violation. The sign-off lines for that layout were these.

::

   PASS  slack        39 of 39 items passed, 90 s
   PASS  clocks       16 of 16 items passed, 159 s
   figures: period_ns=8.566 setup_slack_ns=0.98041 hold_slack_ns=0.080574

On ``f663cbc`` the hold buffers fell mostly because the routed repair added
none. That repair added 600 to 760 whenever the routed fast-corner hold
fell under its margin of 0.10 ns, as in trials 0, 1 and 3 at 0.088 to
0.096 ns, and trial 4 read 0.101 ns, on that edge. With main's margin of
0.03 ns most hold buffers come from the repair at global route, and the fix
more than halved them there (773 to 306). Tree nets held to Metal4 and
Metal5 were tried again at ``7829cf8``. They gave a skew of 0.139 ns against
0.129 and a setup slack of 0.914 ns against 1.169, so they are not used.

5. Not checked
==============

The runs used four threads, and the build at eight may differ slightly.
Each result rests on one placement. A second placement at ``7829cf8`` with
the placement seed set to 2 stopped in the placement stage, before the
clock trees, so no second draw was judged. That stop came from the reset
tree script, which did not look through a buffer that placement's repair
had put between a synchronizer and its root cell. With the script fixed
(commit ``fd78a50``, which gives the same final DEF and netlist at seed 1),
seed 2 ran to the GDS at four threads, with the flow's own final timing of
setup +0.711 ns at the slow corner and hold +0.057 ns at the fast corner,
against +1.165 and +0.071 ns at seed 1. Sign-off was not run on it. Only the clocks, slack and
electrical checks of sign-off were run, electrical on the ``f663cbc``
layout alone. DRC, LVS, antennas, IR drop, the clock-cell drop, equivalence
and the scan shift simulation were not run on the new tree.
