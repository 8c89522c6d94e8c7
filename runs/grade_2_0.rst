..
   ==========================================================================
   grade_2_0.rst : release 2.0, the 131.072 MHz grade
   ==========================================================================

=====================================================
Run record: release 2.0 and its 131.072 MHz grade
=====================================================

1. Change
=========

Release 2.0 lays the block out again from sources that hold revision B,
closed at 7.629 ns (131.072 MHz, eight times ``clk_fe``) and signed off at
both 131.072 MHz and 116.736 MHz (design specification, section 10). The
clip flag is now an ordinary register of ``grid_accumulator`` on the
ungated ``clk_acq`` tree. The outline, macro places, grid, taps and layers
are those of release 1.5, and every signal pin stands where the 1.5
abstract has it.

Four changes came out of the runs below, each called for by a report:

* The butterfly's combine moved from cycle 6 into cycle 5, as one
  carry-save tree and one carry-propagate add per component (review R19).
* Placement sees the planned 0.75 ns lead of the macro clocks on their
  clock pins until the SRAM tree is built (review R18).
* The bypass hold repair holds the nets from each bypass mux to its read
  register, so that its delay goes on the bypass input.
* Setup repair holds the bypass muxes and their selects, which it had
  rebuilt as gates, and the floorplan places each signal pin from the
  release 1.5 pin table.

2. Runs
=======

Runs 47 to 53 were trial layouts of the working tree at 7.629 ns. Every
stage took seconds to a few minutes at eight threads, and a whole layout
with its IR ECO about 25 minutes.

Run 47 was the first placement at 7.629 ns, of the folded sources before
the butterfly change. With ideal clocks and no macro clock lead, only the
macro read paths failed, by 0.029 ns, the bypass mux behind each:0.293

.. code-block:: text

   u_search_core.u_fft0.u_macro/B_DOUT[31]  6.903  6.903 ^
   test_point_fft0_b_bypass_31/X            0.166  7.069 ^
   u_search_core.fft_b_q[31]/D                     7.069   data arrival time
                                                   7.040   data required time
                                                  -0.029   slack (VIOLATED)

Run 48 took the butterfly change through to the final stage: setup +0.580
ns and hold +0.070 ns in the flow's own timing. Run 49 added the planned
macro clock lead at placement. Its final setup fell to +0.240 ns, on a
read path of grid bank 1 that had gained a hold delay cell after its
bypass mux:

.. code-block:: text

   u_search_core.u_grid1.u_macro/A_DOUT[3]   6.941  8.718 ^
   test_point_grid1_a_bypass_3/X             0.159  8.877 ^
   hold13884/X (sg13g2_dlygate4sd3_1)        0.607  9.484 ^
   u_search_core.u_accumulator.grid_data[35]/D      9.484   data arrival time
                                                    0.240   slack (MET)

The cell served the capture mode's bypass path from ``wr_data[35]``
through the mux's other input, which needs 0.45 ns of hold delay at the
fast corner, and the repair had put it on the net that both paths share.
Run 50 held the nets after the bypass muxes through every hold repair, and
the delay went on the bypass inputs. A sign-off run of that layout at
116.736 MHz passed every check that it reached before it was stopped in
the kit's extra DRC rules (setup +0.988 ns, hold +0.090 ns).

The LEF check, written from the release 1.5 abstract meanwhile, showed that
``place_pins`` had moved 65 west-edge pins of the new netlist within their
channels. Run 51 placed every signal pin from the 1.5 table, and its LEF
matched it. Its sign-off run at 131.072 MHz gave setup +0.405 ns and hold
+0.066 ns, but the stuck-at pattern model stopped on it:

.. code-block:: text

   model: FAIL, bypass select test_point_grid0_select reaches remap12488.B, which is no mux select

Setup repair had rebuilt two of the 832 bypass muxes as gates, which no
release before had met. Run 52 holds the muxes and selects through each
setup repair, and all 832 stayed muxes. Its sign-off runs are the trial of
section 5. Run 53 placed the sources before the butterfly change with the
flow of run 52, to set the two butterflies side by side in section 3.

3. Worst paths by class
=======================

Each class is named by the registers that end its paths
(``make path-classes``). The table below gives the worst setup slack of
each class at the slow corner on the placed layout, with estimated wires,
ideal clocks and the planned macro clock lead, before the butterfly change
(run 53) and after it (run 52), and on the ECO layout of run 52 with
sign-off's parasitics at 131.072 MHz. Slack is in ns.

===================== ============= ============= =====================
Class                 Placed, 53    Placed, 52    Routed, ECO, 52
===================== ============= ============= =====================
macro read            0.434         0.303         0.293
butterfly cycle 4     0.489         0.557         0.894
butterfly cycle 5     0.762         0.564         1.112
butterfly cycle 6     0.617         2.679         2.176
carrier NCO           0.500         0.670         1.141
grid accumulator      0.434         0.303         0.293
interference monitor  0.490         0.614         1.031
packet transmitter    0.648         0.627         0.882
crossbar and banks    0.530         0.444         0.386
reset synchronizers   3.198         3.224         0.513
===================== ============= ============= =====================

On the placed layout the combine of cycle 6 (``product_q`` to
``rotated_q``) stood at 0.617 ns before the change. After it, cycle 6
keeps 2.68 ns placed and 2.18 ns routed, and cycle 5, which now takes the
combine, has 0.56 ns placed and 1.11 ns routed, so the class of the
release 1.5 record's worst paths is gone. Booth recoding of the right
operand was not made, because cycle 4 (0.894 ns routed) does not lead.
The macro read paths lead, at 0.293 ns, then the crossbar's capture of the
bank data at 0.386 ns and the reset synchronizers at 0.513 ns. Each of
those reads a macro or a port, and the read paths close only through the
macro clock lead of section 4.

4. Macro clock lead and read path
=================================

The SRAM tree is tapped from the second trunk buffer and clocks the macros
ahead of the registers' mean arrival. Review R18 asks for at least 0.75 ns
at the slow corner after the clock stage and again after the IR ECO, which
moves clock buffers. ``make macro-offset`` reads the stage clock reports of
run 52, the layout that the record run rebuilds, as the table below gives.

=============================== ===================================
Stage                           Macro lead at the slow corner (ns)
=============================== ===================================
clock stage (``6_cts``)         0.928 to 0.962
final (``9_final``)             0.958 to 1.016
after the IR ECO (``10_eco``)   0.958 to 1.008
=============================== ===================================

The ECO moved 316 clock cells and left the least lead where it was. The
read path through a macro data output and its bypass mux, timed by ``make
read-paths`` on sign-off's parasitics, has +1.212 ns at 116.736 MHz
before the ECO and +0.293 ns at 131.072 MHz after it, where the plan had
estimated about +0.15 ns. The hold through the bypass inputs in the
capture mode is +0.199 and +0.193 ns at the fast corner. The lead costs
the macro inputs nothing that sign-off sees, since their hold is timed at
the fast corner with the tree as built.

5. Sign-off runs
================

Runs 54 to 56 are the record run, ``make signoff SIGNOFF_BARS=--record``
from a clean checkout of commit ``0163701``. Its DEFs equal those of run
52 (``9_final`` MD5 9b6584a8). ``acq_engine`` (run 54) and
``acq_engine_fast`` (run 56) gave ``SIGNOFF PASS``. The ECO configuration
(run 55) was stopped for want of memory after its power check, while the
three runs were in their IR analysis and the kit's extra DRC rules at the
command's default job count:

.. code-block:: text

   Out of memory: Killed process 20994 (python3) total-vm:14239220kB, anon-rss:8370352kB

It was made again on the same layout with ``--record`` and four jobs (run
57), and ``make signoff`` now gives each configuration four jobs. Every own
check of the record run passed but the clock-cell drop of the ECO layout at
116.736 MHz, which had no IR analysis to read until run 57.

Runs 58 to 60 were a first release run, ``make signoff`` from a clean
checkout of commit ``39cae2e``, which held the record rows of runs 54 and
56 and still the release 1.5 rows of the ECO configuration. ``acq_engine``
and ``acq_engine_fast`` gave ``SIGNOFF PASS`` with the release bars, and
the ECO configuration failed its figure record alone, on those old rows:

.. code-block:: text

   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 7256, recorded as 7252 (within 0.02)
           fail max_delays_ns: 127.23, recorded as 119.6 (within 2.39)

Its own checks were stopped when the build disk filled with the trial
folders of the session, and the run was not finished. The rows of run 57
were committed, and the release run was made again (runs 61 to 63).

The own checks of the record run gave the figures below, each on the
layout after the IR ECO unless the line says otherwise.

.. code-block:: text

   PASS ir-goal: every tile within 80% of its rail's worst drop before, and the worst clock cell 40.5% lower
   PASS grid-current 10_eco: every piece within its limit, worst ratio 0.8925 (VSS wire on Metal1 at (2288.84, 555.66))
   PASS clock-current: 1454 nets of clk_acq and clk_fe, worst ratio 0.632 at net clknet_4_1_0_clock_trunk12329
   PASS lef-pins: build/flow/views/acq_engine.lef matches flow/pins_1_5.txt, outline 4500.000 by 1126.440 um, 103 pins, 189 pin shapes
   patterns: OPEN, test coverage 97.18% (target 98%), fault coverage 93.81%, 491 patterns, 24.92 ms at 20 MHz
   patterns-sim: PASS, 240 of 240 fault runs mismatched on their detecting pattern, 44 control runs clean, seed 1, 267 s

The IR ECO, driven by the 131.072 MHz map, took VDD from 7.58 to 5.33 mV
and VSS from 11.51 to 5.86 mV, and the worst clock cell from 9.82 to 5.85
mV. It added 35 TopMetal1 straps, 40 band straps and 12,850 via stacks,
moved 316 clock cells and rerouted 8,674 nets, and left setup at +0.293 ns
at 131.072 MHz.

Runs 61 to 63 are the release run of 2.0, ``make signoff`` from a clean
checkout of commit ``926b551``, which took 92 minutes. All three
configurations gave ``SIGNOFF PASS`` with the release bars, and their
figures and DEFs equal those of the record run:

.. code-block:: text

   SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS acq_engine_fast: 31 passed; not applicable: rebuilt, levels, faults

Every own check and fault case of the run passed, and ``make signoff``
ended with exit status 0.

6. Before and after
===================

The table below sets release 2.0 against release 1.5 as delivered
(revision B, runs 44 to 46). The 2.0 figures are those of the record run
on the layout after the IR ECO, runs 56 and 57, unless the row says
otherwise. Slack is in ns.

================================= ============== ============== ==============
Figure                            1.5,           2.0,           2.0,
                                  116.736 MHz    116.736 MHz    131.072 MHz
================================= ============== ============== ==============
Cells, synthesized                40,571         40,535         40,535
Cells, placed and routed          51,097         51,282         51,282
Utilization, final                57.1%          57.1%          57.1%
Setup, func, slow                 +0.511         +0.983         +0.293
Setup, func, typical              +2.288         +2.236         +1.767
Setup, func, fast                 +2.959         +2.940         +2.471
Setup, shift and capture, slow    +6.744         +5.937         +5.937
Hold, all modes, slow             +0.202         +0.270         +0.270
Hold, all modes, fast             +0.075         +0.071         +0.071
Read path, slow                   +1.087         +1.230         +0.293
Virus power                       81.08 mW       82.45 mW       83.86 mW
Static drop, worse rail           5.75 mV        5.78 mV        5.86 mV
Clock-cell drop                   5.75 mV        5.77 mV        5.85 mV
Grid current density              0.798          n/a            0.893
Clock-net current density         0.535          n/a            0.632
Stuck-at test coverage            97.18%         97.18%         97.18%
Patterns                          509            491            491
Test time at 20 MHz               26.29 ms       24.92 ms       24.92 ms
One bin of one block              116.2 us       116.2 us       103.5 us
================================= ============== ============== ==============

The 1.5 read path is that of release 1.4's ECO layout, which revision B
did not change. Shift and capture setup fell by 0.81 ns because both test
modes now bound the crossings to the shorter ``clk_acq`` period of 7.629
ns, which their worst paths take. Before the ECO at 116.736 MHz the new
layout has +1.030 ns of setup, against +0.975 ns in release 1.5. The
current densities are judged at 131.072 MHz alone, the heavier load. Test
time fell with the chains, which hold 7,278 flops in chains of 1,010
against 7,398 in chains of up to 1,028. The macros' own read time is that
of the kit's slow-corner Liberty, so the read path and every setup figure
rest on those models.

7. Failed or unchecked
======================

* The ECO configuration of the record run ran out of memory, as section 5
  gives, and was made again alone.
* The virus run's power rose 2% from 116.736 to 131.072 MHz, not the 12%
  of the plan (about 91 mW). Clock power rose from 15.35 to 16.29 mW and
  macro power fell from 22.14 to 20.44 mW, so the workload appears to keep
  the macros less busy at the faster clock. The cause was not traced, and
  the drop and current density at 131.072 MHz may be understated by up to
  about 8%. Scaled by 1.12, the worst drop after the ECO would still be
  about 6.6 mV against the 19.2 mV limit at the virus power.
* No locked run resets ``rst_acq_n`` alone during a running transform, so
  the clip flag's reset clear is seen only while a search waits for its
  capture and at the opening reset.
* Booth recoding was judged at placement and after routing and not made,
  as section 3 gives.
* The density rules ran in no run, since the block carries no fill.
