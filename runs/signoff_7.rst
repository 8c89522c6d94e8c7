..
   ==========================================================================
   signoff_7.rst : release 1.1 sign-off runs, both configurations
   ==========================================================================

=====================================================
Run record: release 1.1 sign-off runs, clean build
=====================================================

1. Run
======

Release 1.1 changes the hand-off views, their checks and the integration
notes. The RTL, the testbench, the constraints, the layout scripts and the
ECO are those of release 1.0. Runs 24 and 25 are one ``make signoff`` with
the release bars at commit ``08d82a9``, in a clean checkout of main, at
eight router threads. It rebuilt the block from RTL to GDS, ran the IR ECO,
wrote the views of the ECO layout, ran both configurations side by side and
then the project's own checks, and exited 0 after 2,850 s.

The final DEFs have the MD5 sums of release 1.0 (runs 22 and 23), as the
table below gives, so the layouts are the same.

=========== ====================================== ==============
Stage       MD5 of the DEF                         Release 1.0
=========== ====================================== ==============
9_final     ``4269fceb205c7fbcb2d1130178be7656``   equal
10_eco      ``fee603136b7f4d3393c8fbabcf5f19f2``   equal
=========== ====================================== ==============

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

Each configuration's ``figures:`` line equals that of release 1.0 to the
last digit, and so does the table of ``runs/signoff_record.py figures``
(``signoff_6.rst``, section 3): setup +1.138 ns at the slow corner and hold
+0.037 ns at the fast corner on the ECO layout, 80.91 mW of virus power,
5.78 mV worst static drop and 13,565 cycles a bin.

3. Own checks
=============

Every own check passed and each fault target was caught. The checks of
release 1.0 gave the same figures. The views' checks, new or extended in
this release, read:

.. code-block:: text

   PASS views-check layout: the views are whole, and the LEF and models agree with the DEF
   PASS timing func slow: every port path within 25 ps of the layout, the farthest cmd_tdata[15] hold at -13.4 ps
   PASS timing shift slow: every port path within 25 ps of the layout, the farthest cmd_tdata[15] hold at -13.4 ps
   PASS timing shift fast: every port path within 25 ps of the layout, the farthest scan_out[1] setup at -7.0 ps
   PASS views-check-fault: every broken view was caught
   views-sdc func slow: worst setup 1.1379 ns, worst hold 0.1294 ns, 0 unconstrained endpoints, 190 port checks, largest difference 0.00 ps
   views-sdc func fast: worst setup 2.9983 ns, worst hold 0.0372 ns, 0 unconstrained endpoints, 190 port checks, largest difference 0.00 ps
   PASS views-sdc-check: every SDC view stands alone and times as the project's SDC
   PASS views-sdc-check-fault: every broken SDC view was caught
   scan-shift: chains from build/flow/views/acq_engine.scan.txt
   scan-shift: PASS, 8 chains, 7373 flops in the order of the view, every pattern out after exactly its chain length, 5 s
   scan-shift-fault: PASS, the cut in chain 3 and flops 300 701 of chain 5 swapped in the view each failed that chain alone

The reference pins in the six SDC views equal those in the effective SDCs
that sign-off wrote for each mode and corner of the ECO layout. The other
figures of the views are in ``views_2.rst``.

4. Not checked
==============

As a release run of over 10,000 cells, the sign-off command left out the
kit's extra DRC rules, which last ran in runs 19 and 20 on the same DEFs
with no marker. Density was not checked, because the block carries no fill.
