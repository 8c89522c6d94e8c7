..
   ==========================================================================
   signoff_12.rst : release 1.5 sign-off runs, three configurations
   ==========================================================================

=======================================================
Run record: release 1.5 sign-off runs, clean build
=======================================================

1. Run
======

Release 1.5 delivers revision B (``runs/revision_b.rst``). Runs 44 to 46
are one ``make signoff`` with the release bars at commit ``af2d7fa``, in a
clean checkout of main with an empty build folder, at eight router threads.
It rebuilt the block from RTL to GDS, ran the IR ECO, built the revision B
copy and its synthesis, ran the revision B stage on the ECO layout, wrote
the views of revision B and of the ECO layout, ran the three
configurations side by side and then the project's own checks, and exited
0 after 5,299 s.

The record run before it (runs 41 to 43, ``make signoff
SIGNOFF_BARS=--record`` at commit ``bd35d86``) wrote the rows of the
revision B configuration into ``runs/signoff.csv``. Its revision B and main
configurations passed with the kit's extra DRC rules. The ECO
configuration's process was stopped by the kernel for want of memory
during its DRC, while other runs had been started on the machine by
mistake, so run 42 wrote no verdict. Its own checks of the revision B
layout read an empty file list for the equivalence check and the RTL reset
simulation, because make had expanded the list before the copy existed,
which commit ``af2d7fa`` fixed.

The final DEFs have the MD5 sums given in the table below.

=========== ====================================== =========================
File        MD5                                    Against
=========== ====================================== =========================
9_final     ``7314ea23aa145cf4f19965ec434b0aa2``   equal to release 1.4
10_eco      ``0d7e88bc313dca184bc246f0aabbc06e``   equal to release 1.4
11_rev_b    ``5464c15eb6e91ac567c2d7fe05f819b1``   equal to the record run
=========== ====================================== =========================

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS acq_engine_rev_b: 32 passed; not applicable: rebuilt, levels

The revision B configuration's ``figures:`` line gives setup +0.511 ns,
hold +0.075 ns and 81.08 mW, and its goals read 0 cells added, removed,
moved and resized, 42 nets rerouted (at most 54) and a worst drop of
5.754 mV (at most 7.16). The row ``patterns`` of ``signoff/pending`` is
one of the project's own, which the command leaves to the project.

3. Own checks
=============

Every own check passed and each fault target was caught. The lines below
are quoted from the run.

.. code-block:: text

   scan-shift: PASS, 8 chains, 7397 flops in the order of the view, every pattern out after exactly its chain length, 3 s
   bist-netlist with test_bypass at 1: PASS, fail map 0000 by packet and by pin, as expected, test_bypass 1, 2 s
   PASS clock-ir: every clock cell within 1.20% on both rails
   scan-shift: PASS, 8 chains, 7397 flops in the order of the view, every pattern out after exactly its chain length, 4 s
   scan-shift: PASS, 8 chains, 7398 flops in the order of the view, every pattern out after exactly its chain length, 4 s
   bist-netlist with test_bypass at 1: PASS, fail map 0000 by packet and by pin, as expected, test_bypass 1, 3 s
   PASS equiv: build/flow/11_rev_b.v is equivalent to the RTL (18 s)
   PASS rev-b-equiv: the placed netlist with the change is equivalent to the revision B RTL (23 s)
   PASS rev-b-equiv-base: the changed netlist is not equivalent to the release 1.4 RTL (32 s)
   PASS rev-b-floorplan: 8 rules on 11_rev_b, 13 spare cells in use; utilization, taps and chains not judged on a routed layout
   PASS rev-b-lef: the LEF of the delivered views equals that of 10_eco, MD5 ad86e8fb
   PASS grid-current 11_rev_b: every piece within its limit, worst ratio 0.7984 (VSS wire on Metal5 at (2312.50, 553.77))
   PASS views-check: the views agree with build/flow/11_rev_b
   PASS views-sdc-check: every SDC view stands alone and times as the project's SDC
   PASS clock-current: 1663 nets of clk_acq and clk_fe, worst ratio 0.535 at net clknet_3_1_0__00856_
   patterns-sim: PASS, 509 patterns applied, 525806 cycles, 3699885 bits compared, 0 mismatches, 0 unknown, 99 s, 0.194 s a pattern
   patterns: OPEN, test coverage 97.18% (target 98%), fault coverage 93.76%, 509 patterns, 26.29 ms at 20 MHz
   patterns-sim: PASS, 240 of 240 fault runs mismatched on their detecting pattern, 49 control runs clean, seed 1, 156 s
