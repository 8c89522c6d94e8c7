..
   ==========================================================================
   signoff_10.rst : release 1.4 sign-off runs, both configurations
   ==========================================================================

=====================================================
Run record: release 1.4 sign-off runs, clean build
=====================================================

1. Run
======

Release 1.4 lays the block out again with the test points, the capture
mode and the spare cells (``runs/revision_1_4.rst``). Runs 36 and 37 are one
``make signoff`` with the release bars at commit ``6d9271b``, in a clean
checkout of main, at eight router threads. It rebuilt the block from RTL to
GDS, ran the IR ECO, wrote the views of the ECO layout, ran both
configurations side by side and then the project's own checks, and
exited 0 after 3,308 s.

The final DEFs have the MD5 sums of the record run (runs 34 and 35), as the
table below gives, so the layouts are the same.

=========== ====================================== ==============
Stage       MD5 of the DEF                         Record run
=========== ====================================== ==============
9_final     ``7314ea23aa145cf4f19965ec434b0aa2``   equal
10_eco      ``0d7e88bc313dca184bc246f0aabbc06e``   equal
=========== ====================================== ==============

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

Each configuration's ``figures:`` line equals the record run's
(``runs/signoff.csv``): setup +0.888 ns at the slow corner and hold +0.075
ns at the fast corner on the ECO layout, 81.07 mW of virus power and 13,565
cycles a bin. Both configurations time the three modes at three corners.
At the release bars the design's own bench covers 99.7% of lines and 99.2%
of branches and catches 86.7% of the mutants and 90.0% of the control
mutants, as in release 1.3, with mutants 4, 6, 16, 24, 92 and 97
surviving. The row ``patterns`` of ``signoff/pending`` is one of the
project's own, which the command leaves to the project.

3. Own checks
=============

Every own check passed and each fault target was caught, on both layouts
where the check runs on both. The lines below are quoted from the run.

.. code-block:: text

   bist-bypass-faults: PASS, each of the 16 faults was reported alone in its macro's fail bit, by packet and by pin, with test_bypass at 0 and 1, 21 s
   PASS equiv: build/flow/10_eco.v is equivalent to the RTL (9 s)
   PASS util: 52.2% at floorplan against the specification's 52%, 57.1% as laid out
   PASS clock-ir: every clock cell within 1.20% on both rails
   PASS ir-goal: every tile within 80% of its rail's worst drop before, and the worst clock cell 27.5% lower
   PASS views-check: the views agree with build/flow/10_eco
   PASS grid-current 10_eco: every piece within its limit, worst ratio 0.7983 (VSS wire on Metal5 at (2312.50, 553.77))
   PASS clock-current: 1663 nets of clk_acq and clk_fe, worst ratio 0.535 at net clknet_3_1_0__00856_
   patterns: OPEN, test coverage 96.96% (target 98%), fault coverage 93.56%, 486 patterns, 25.10 ms at 20 MHz
   patterns-sim: PASS, 486 patterns applied, 502093 cycles, 3531538 bits compared, 0 mismatches, 0 unknown, 76 s, 0.156 s a pattern
   patterns-sim: PASS, 200 of 200 drawn faults mismatched on their detecting pattern, 51 control runs clean, seed 1, 96 s

The pattern file equals the one of the record run's layout (STIL MD5
``d970beea512976c82862be46ee52cccd``). The stuck-at coverage is reported
open, not failed, because its row stands in ``signoff/pending``. The
floorplan check, the netlist simulations of both netlists, the bad inputs
of every check and the IR maps passed as well.

4. Not checked
==============

As a release run of over 10,000 cells, the sign-off command left out the
kit's extra DRC rules, which ran in the record run on the same DEFs with no
marker. Density was not checked, because the block carries no fill. The
patterns were simulated at zero delay, and no transition fault pattern was
made. The stuck-at test coverage stays under its target.
