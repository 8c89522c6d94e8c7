..
   ==========================================================================
   views.rst : hand-off views against the routed layout
   ==========================================================================

=====================================================
Run record: hand-off views against the routed layout
=====================================================

1. Run
======

The final stage built at commit ``f663cbc``, whose DEF equals byte for
byte the one that the fourth sign-off run read (``signoff_4.rst``), was
copied out of the flow's build folder. ``make views`` and the views check
were run on the copy with four threads. The views took 25 s,
``views-check`` 74 s and ``views-check-fault`` 26 s. The check's make file was named on the
command line (``make -f Makefile -f checks/views.mk``), since the Makefile
does not include it yet.

The same was repeated on the final stage of commit ``db5a069``, which has
the new outline of 4,500.00 by 1,126.44 um and the flow's timing on
sign-off's parasitics. Section 4 gives its figures.

2. Parasitics of the views
==========================

The views of commit ``429066e`` took their SPEF from the router's own
extraction on the routed database. The flow's wire estimates had written
cut resistances of 2 ohm into that database, a tenth of the kit's, and no
corner scaled the capacitance, so the slow model was timed on 9% less wire
capacitance and a quarter of the summed resistance that sign-off uses.

The views are now extracted once in OpenROAD from the DEF, with the kit's
rules and with the cut resistances that sign-off sets (22 ohm a contact,
20 ohm on Via1 to Via4, 4 and 2.2 ohm on the top vias), and each corner
takes a copy whose header gives the capacitance unit of 1.12 pF at the slow
corner, 1 pF at typical and 0.88 pF at the fast corner. The router's own
extractor, given the same cut resistances, still found 2.0% more
capacitance than OpenRCX (575.1 against 564.1 pF over all nets at
typical), so it is
no longer used for the views. Each corner's model is then written in a
session of its own, which now stops unless that corner alone is defined
and every library read is of it. Each log shows the line below.

::

   views: slow is the only corner, with 5 libraries of it

The table below sums the slow corner's SPEF over the 51,490 signal nets,
capacitance at the unit of its header.

=============================== =================== ===================
Slow corner SPEF                Wire capacitance    Resistance, summed
=============================== =================== ===================
Views of commit ``429066e``     575.1 pF            2.43 Mohm
Views now                       631.8 pF            9.55 Mohm
Sign-off's, same DEF            631.8 pF            9.55 Mohm
=============================== =================== ===================

The views' SPEF agrees with sign-off's net by net, in total capacitance and
resistance, at all three corners.

3. Timing model against the layout
==================================

The check times each corner twice with ``constraints/func.sdc``: the
routed design with the corner's SPEF and libraries, and a wrapper that
holds the model as its one cell. It takes the worst setup and hold slack of
every path that starts at an input port or ends at an output port. The
layout's port budgets count from a register near the clock's mean arrival,
and the model, which has no register, counts them from the clock edge. The
model's slack is therefore moved by that register's arrival, late for
setup and early for hold, before the two are compared. A path in one and
not the other, or of another kind, fails too.

The tolerance is 25 ps. The model is made from the same netlist,
parasitics and libraries as the layout's timing, and differs only where it
lumps a port net into a pin capacitance and where its tables are
interpolated. On the 84 port paths whose net is under 20 fF, the
difference was 13.8 ps at most at the slow corner, 8.8 ps at typical and
6.8 ps at the fast corner. Of the 13.8 ps, about 5 ps comes from the
clock port's driver, whose delay into the lumped clock pin is 5 ps shorter
than into the routed clock net. 25 ps is a fifth of the
port driver's own delay at the slow corner (0.13 ns), the error that a
model written with the driver would carry.

The worst differences at the slow corner were as follows.

::

   views-check timing slow: 188 port paths compared within 25 ps
     clk_acq budgets count from a register reached at 2.678 ns early, 2.960 ns late
     clk_fe budgets count from a register reached at 1.035 ns early, 1.144 ns late
     port             check   layout ns   model ns  difference ps
     cmd_tdata[9]     setup       1.813      1.629         -183.9
     cmd_tdata[9]     hold        1.639      1.791          152.6
     cmd_tdata[21]    setup       1.768      1.628         -140.0
     cmd_tdata[21]    hold        1.592      1.710          118.6
     cmd_tdata[20]    setup       1.758      1.641         -117.4

The table below gives, for each corner, the largest difference and the
number of port path checks beyond the tolerance, for the models of commit
``429066e`` and for the new ones. Both are timed against the same layout
with sign-off's parasitics.

========= ========================= =========================
Corner    Models of ``429066e``     Models now
========= ========================= =========================
slow      482.0 ps, 172 failing     183.9 ps, 24 failing
typical   263.4 ps, 167 failing     134.2 ps, 24 failing
fast      146.6 ps, 121 failing     81.7 ps, 18 failing
========= ========================= =========================

The old models were optimistic at the outputs by up to 0.48 ns at the
slow corner, because their arcs carried too little wire delay. The new
models agree within 25 ps on every output and on every input whose net is
short, and the check still fails.

4. Diagnosis of the remaining misses
====================================

Every remaining miss is on an input port whose net runs far before its
first cell: ``cmd_tdata[5]``, ``[9]``, ``[16]``, ``[20]``, ``[21]`` and
``[30]``, ``cmd_tlast``, ``fe_q[1]`` and ``scan_in[1]``, ``[2]``, ``[3]``
and ``[7]``, with 0.15 to 0.30 pF of wire at the slow corner.
``cmd_tdata[9]`` enters at the
west edge and first reaches a repair buffer 1.2 mm away, so the port's
driver sees 0.30 pF through the wire's resistance. In the layout its delay
is 0.867 ns with a slew of 1.224 ns at the buffer. The model can only give
that net as a pin capacitance of 0.2965 pF, which the chip's driver takes
as a lumped load, and its arcs from the pin cannot follow the driver's
waveform into the wire. The model is then pessimistic on setup and
optimistic on hold by up to 0.18 ns at the slow corner. Outputs show no
such error, although some of their nets hold 0.5 pF, because the whole net
lies inside the model's arcs.

Each of the twelve drives a single repair buffer (``rebuffer3066`` and its
like), which took the place of the buffer that placement had put beside
the pin. Repair did so on 16 inputs, and the four with the least wire
(``cmd_tdata[17]``, ``fe_q[0]``, ``fe_valid``, ``scan_in[4]``) stay within
the tolerance. The other inputs still drive their placement buffer beside
the pin. The fix belongs to placement and repair: the port buffers should
stay at the pins, so that each port net is a few micrometres long. That was
not changed here, and the miss stays open.

On the layout of commit ``db5a069`` the views' SPEF again equals that of
sign-off's run on the same DEF, and the check fails on the same kind of
port, as given in the table below.

========= ================================ =========================
Corner    Largest difference               Failing port path checks
========= ================================ =========================
slow      86.2 ps, ``cmd_tdata[9]`` setup  19, on 10 inputs
typical   73.7 ps, ``cmd_tdata[9]`` setup  19, on 10 inputs
fast      54.2 ps, ``cmd_tdata[9]`` setup  10, on 7 inputs
========= ================================ =========================

5. Broken views
===============

``views-check-fault`` made four broken views from the good ones and
passed, since each was caught by its own line.

::

   views-check-fault: caught, FAIL views acq_engine.fast.spef: missing or empty in build/views-work/check/fault/missing
   views-check-fault: caught, FAIL lef pin cmd_tvalid: 1 shapes only in the LEF and 1 only in the DEF, such as Metal3 (0, 805.04, 0.72, 805.24)
   views-check-fault: caught, FAIL lef pin rsp_tlast: in the DEF, missing from the LEF FAIL lef pin rsp_last: in the LEF, not in the DEF
   views-check-fault: caught, FAIL timing slow rsp_tvalid setup: the model gives 2.486 ns, the layout 2.595 ns, -108 ps apart
   views-check-fault: the good model passes rsp_tvalid setup
   PASS views-check-fault: every broken view was caught

The slow model's late clock-to-output arc of ``rsp_tvalid`` was made
0.1 ns later, and the good model passes the same path within 8 ps.

6. Not compared
===============

The two reset inputs are not compared. Their bound is a ``set_max_delay``
with ``-ignore_clock_latency`` to the reset synchronizers, which the
layout times without the capture clock's latency, while the model's
recovery arcs contain it. Their hold is cut by a false path, and
``scan_en`` and ``test_mode`` are held by case analysis, so these have no
path in either. Only the functional mode is compared; the shift mode's SDC
is delivered as given, and the model was not timed with it.
