..
   ==========================================================================
   signoff_8.rst : release 1.2 sign-off runs, both configurations
   ==========================================================================

=====================================================
Run record: release 1.2 sign-off runs, clean build
=====================================================

1. Run
======

Release 1.2 adds the current density checks of the supply grid and the
clock nets, makes the delivered layout the default of ``make views``, and
extends the integration notes. The RTL, the testbench, the constraints, the
layout scripts and the ECO are those of release 1.1. Runs 26 and 27 are one
``make signoff`` with the release bars at commit ``8dc70fb``, in a clean
checkout of main, at eight router threads. It rebuilt the block from RTL to
GDS, ran the IR ECO, wrote the views of the ECO layout, ran both
configurations side by side and then the project's own checks, and exited
0 after 2,958 s.

The final DEFs have the MD5 sums of releases 1.0 and 1.1, as the table
below gives, so the layouts are the same and no fix was needed.

=========== ====================================== ==============
Stage       MD5 of the DEF                         Release 1.1
=========== ====================================== ==============
9_final     ``4269fceb205c7fbcb2d1130178be7656``   equal
10_eco      ``fee603136b7f4d3393c8fbabcf5f19f2``   equal
=========== ====================================== ==============

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

Each configuration's ``figures:`` line equals that of release 1.1 to the
last digit: setup +1.138 ns at the slow corner and hold +0.037 ns at the
fast corner on the ECO layout, 80.91 mW of virus power and 13,565 cycles a
bin.

3. Own checks
=============

Every own check passed and each fault target was caught. The checks of
release 1.1 gave the same figures. The new checks read:

.. code-block:: text

   PASS grid-current 10_eco: every piece within its limit, worst ratio 0.8392 (VSS wire on Metal5 at (1412.50, 553.77))
   FAIL grid-current fault: VDD via array on TopVia1 (1 cut) at (2250.00, 580.23) carries 0.7996 mA, 1.14 times its limit of 0.6996 mA
   PASS grid-current-fault: the array left with one cut is the one piece named over its limit
   PASS grid-current 9_final: every piece within its limit, worst ratio 0.6731 (VDD wire on Metal1 at (1350.96, 536.76))
   PASS clock-current: 1635 nets of clk_acq and clk_fe, worst ratio 0.439 at net clknet_5_2_0__00863_
   FAIL clock-current: 1 of 1635 nets over the limit: clknet_5_2_0__00863_
   PASS clock-current-fault: clknet_5_2_0__00863_ over its limit was caught, and no other net

Their reports equal, line for line, those of the runs in the working tree
that ``current_density.rst`` gives.

4. Not checked
==============

As a release run of over 10,000 cells, the sign-off command left out the
kit's extra DRC rules, which last ran in runs 19 and 20 on the same DEFs
with no marker. Density was not checked, because the block carries no fill.
