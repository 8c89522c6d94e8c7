..
   ==========================================================================
   signoff_9.rst : release 1.3 sign-off runs, both configurations
   ==========================================================================

=====================================================
Run record: release 1.3 sign-off runs, clean build
=====================================================

1. Run
======

Release 1.3 adds the stuck-at pattern set of the delivered netlist and its
simulation (``runs/test_patterns.rst``), checks the macro pin rules in the
second bench (``runs/mutants.rst``, section 5) and restates the basis of the
current density limits for the kit's Al-Cu metals. The RTL, the
constraints, the layout scripts and the ECO are those of release 1.2. Runs
28 and 29 are one ``make signoff`` with the release bars at commit
``78b4573``, in a clean checkout of main, at eight router threads. It
rebuilt the block from RTL to GDS, ran the IR ECO, wrote the views of the
ECO layout, ran both configurations side by side and then the project's own
checks, the patterns and their simulation among them, and exited 0 after
3,292 s.

The final DEFs have the MD5 sums of releases 1.0 to 1.2, as the table below
gives, so the layouts are the same.

=========== ====================================== ==============
Stage       MD5 of the DEF                         Release 1.2
=========== ====================================== ==============
9_final     ``4269fceb205c7fbcb2d1130178be7656``   equal
10_eco      ``fee603136b7f4d3393c8fbabcf5f19f2``   equal
=========== ====================================== ==============

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

Each configuration's ``figures:`` line equals the figures of release 1.2
(``runs/signoff.csv``): setup +1.138 ns at the slow corner and hold +0.037
ns at the fast corner on the ECO layout, 80.91 mW of virus power and
13,565 cycles a bin. At the release bars the design's own bench covers
99.7% of lines and 99.2% of branches and catches 86.7% of the mutants and
90.0% of the control mutants, as in release 1.2, with mutants 4, 6, 16, 24,
92 and 97 surviving.

3. Own checks
=============

Every own check passed and each fault target was caught. The checks of
release 1.2 gave the same figures. The new ones read:

.. code-block:: text

   patterns: PASS, test coverage 96.16% (target 95%), fault coverage 92.70%, 512 patterns, 26.34 ms at 20 MHz
   patterns: 102 s, build/patterns/acq_engine.stil, build/patterns/acq_engine.coverage.rpt
   patterns-fault: PASS, every bad input stopped the model
   patterns-sim: PASS, 512 patterns applied, 526848 cycles, 3565011 bits compared, 0 mismatches, 0 unknown, 87 s, 0.170 s a pattern
   patterns-sim: PASS, 200 of 200 drawn faults mismatched on their detecting pattern, 51 control runs clean, seed 1, 116 s
   patterns-sim-fault: PASS, the flipped bit failed the run alone: pattern 81 load_unload shift 545 scan_out[3] u_search_core.u_sequencer.stage[3]$_DFFE_PP0P_, L to H

The pattern file, the pattern list and the classes of the release run
equal those of the working tree that ``test_patterns.rst`` gives (STIL MD5
``8fab701c6a963ba58a6212f8643380e4``). The current density checks gave a
worst ratio of 0.839 on the grid and 0.439 on the clock nets, as in release
1.2, with the factor of 0.500 that the Al-Cu basis keeps.

4. Not checked
==============

As a release run of over 10,000 cells, the sign-off command left out the
kit's extra DRC rules, which last ran in runs 19 and 20 on the same DEFs
with no marker. Density was not checked, because the block carries no fill.
The patterns were simulated at zero delay, and no transition fault pattern
was made.
