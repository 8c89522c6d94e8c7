..
   ==========================================================================
   signoff_11.rst : release 1.4.1 sign-off runs, both configurations
   ==========================================================================

=======================================================
Run record: release 1.4.1 sign-off runs, clean build
=======================================================

1. Run
======

Release 1.4.1 changes the stuck-at pattern generator and the pattern
simulation alone (``runs/test_patterns.rst``, section 6.10). Runs 38 and 39
are one ``make signoff`` with the release bars at commit ``81ac471``, in a
clean checkout of main with an empty build folder, at eight router threads.
It rebuilt the block from RTL to GDS, ran the IR ECO, wrote the views of
the ECO layout, ran both configurations side by side and then the
project's own checks, and exited 0 after 3,959 s. A CI run shared the
machine for its first 10 minutes.

The final DEFs and the STIL have the MD5 sums of the release 1.4 run (runs
36 and 37, ``runs/signoff_10.rst``), as the table below gives, so the
layouts and the pattern set are the same.

=========== ====================================== ==============
File        MD5                                    Release 1.4
=========== ====================================== ==============
9_final     ``7314ea23aa145cf4f19965ec434b0aa2``   equal
10_eco      ``0d7e88bc313dca184bc246f0aabbc06e``   equal
STIL        ``d970beea512976c82862be46ee52cccd``   equal
=========== ====================================== ==============

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO configuration's ``figures:`` line gives setup +0.888 ns, hold
+0.075 ns and 81.07 mW, as in release 1.4 and the record
(``runs/signoff.csv``). The row ``patterns`` of ``signoff/pending`` is one
of the project's own, which the command leaves to the project.

3. Own checks
=============

Every own check passed and each fault target was caught, on both layouts
where the check runs on both. The lines below are quoted from the run.

.. code-block:: text

   bist-bypass-faults: PASS, each of the 16 faults was reported alone in its macro's fail bit, by packet and by pin, with test_bypass at 0 and 1, 35 s
   PASS equiv: build/flow/10_eco.v is equivalent to the RTL (19 s)
   PASS util: 52.2% at floorplan against the specification's 52%, 57.1% as laid out
   PASS clock-ir: every clock cell within 1.20% on both rails
   PASS ir-goal: every tile within 80% of its rail's worst drop before, and the worst clock cell 27.5% lower
   PASS views-check: the views agree with build/flow/10_eco
   PASS grid-current 10_eco: every piece within its limit, worst ratio 0.7983 (VSS wire on Metal5 at (2312.50, 553.77))
   PASS clock-current: 1663 nets of clk_acq and clk_fe, worst ratio 0.535 at net clknet_3_1_0__00856_
   patterns: OPEN, test coverage 97.18% (target 98%), fault coverage 93.76%, 486 patterns, 25.10 ms at 20 MHz
   patterns-sim: PASS, 486 patterns applied, 502093 cycles, 3531538 bits compared, 0 mismatches, 0 unknown, 99 s, 0.204 s a pattern
   draw by kind: 20 split into cases, 50 blocked in release 1.3, 20 on a test point, 110 other
   patterns-sim: PASS, 240 of 240 fault runs mismatched on their detecting pattern, 48 control runs clean, seed 1, 136 s
   patterns-sim-fault: PASS, the tied fault claimed as split into cases gave no known mismatch from a random start state
   patterns-sim-fault: PASS, a fault that drives X mismatched only with unknowns and was not counted as seen

The 240 fault runs are the 180 faults run once and the 20 split faults
run from three random start states each, every run seen by a known
mismatch. The stuck-at coverage is reported open, not failed, because its
row stands in ``signoff/pending``. The floorplan check, the netlist
simulations of both netlists, the bad inputs of every check and the IR
maps passed as well.

4. Not checked
==============

As a release run of over 10,000 cells, the sign-off command left out the
kit's extra DRC rules, which ran in the record run of release 1.4 on the
same DEFs with no marker. Density was not checked, because the block
carries no fill. The patterns were simulated at zero delay, and no
transition fault pattern was made. The stuck-at test coverage stays under
its target. No record run was made for release 1.4.1, since the layout and
the figures that sign-off records are those of release 1.4.
