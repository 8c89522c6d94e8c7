..
   ==========================================================================
   parasitics_correlation.rst : flow timing against sign-off timing
   ==========================================================================

==========================================
Run record: flow and sign-off correlation
==========================================

1. Cause
========

Sign-off extracts the routed layout once with the kit's extraction rules,
with the cut resistance of the technology LEF, and writes one SPEF for each
corner whose capacitance unit is 1.12 pF at the slow corner, 1 pF at the
typical and 0.88 pF at the fast one. The flow extracted with the same rules
but read the nominal result at both of its corners, and its estimates used
the platform's per-micron figures with 2 ohm vias, a tenth of the LEF's.
The flow therefore read setup 0.21 ns better than sign-off at the slow
corner, and repair worked against loads 12% too light there. A 15% slew and
capacitance margin on repair and a 0.10 ns hold margin stood in for the
difference.

2. Fix
======

* ``extract_corners`` in ``flow/common.tcl`` extracts once, writes the
  nominal SPEF and reads a copy for each corner with sign-off's capacitance
  unit. The routed stages (route, repair, final) time on it.
* Estimates take the same scale at each corner (``set_layer_rc`` and
  ``set_wire_rc -corner``), and the cut resistance of the technology LEF.
* The routed repair is a scripted round in ``flow/repair.tcl``: repair of
  the limits, setup and hold on the extracted wires of each corner, then
  incremental routing of the nets whose pins changed or moved, and a new
  extraction. The router's own repair rounds extracted nominal parasitics
  inside the command and could not take the corner scale.
* The 15% slew and capacitance margins are removed. The hold margin falls
  from 0.10 ns to 0.03 ns, which covers the differences left in the table
  below with room.

3. Results
==========

The figures before are the flow's final report and sign-off's timing groups
on the layout of commit ``429066e`` (run 14). The figures after are the
flow's final report at commit ``db5a069`` and ``signoff run
signoff/acq_engine.toml --only slack,electrical,clocks`` on the same layout
(figures of ``build/signoff/corr2``). The outline had also changed between
the two layouts. Slew is the worst slack to a slew limit in ns.

================================= ========== ========== ========== ========== ========== ==========
Figure (ns)                       Flow       Sign-off   Difference Flow       Sign-off   Difference
                                  before     before     before     after      after      after
================================= ========== ========== ========== ========== ========== ==========
Setup, slow corner                1.083      0.876      +0.207     1.035      1.089      -0.054
Hold, slow corner                 0.404      0.386      +0.018     0.284      0.273      +0.011
Slew slack, slow corner           0.292      0.269      +0.023     0.278      0.276      +0.002
Setup, fast corner                2.911      2.878      +0.033     2.986      2.997      -0.011
Hold, fast corner                 0.143      0.123      +0.020     0.092      0.089      +0.003
Slew slack, fast corner           0.261      0.264      -0.003     0.264      0.263      +0.001
================================= ========== ========== ========== ========== ========== ==========

The flow now reads setup 54 ps worse than sign-off at the slow corner, so
it errs on the safe side, and hold within 11 ps. The same flow at the old
hold margin of 0.10 ns (layout of commit ``db5a069`` with that one setting
changed) gave sign-off hold of +0.144 ns at the fast corner against the
flow's +0.146 ns. Hold buffers over the clock tree, global route and repair
stages fell from 1,220 at the 0.10 ns margin to 723 at 0.03 ns.

4. Not checked
==============

The typical corner is not timed in the flow. The shift mode was compared
only through its worst slack after the change: setup 7.052 ns in the flow
against 7.060 ns in sign-off at the slow corner, and hold 0.092 ns against
0.089 ns at the fast corner.
The remaining 54 ps of setup comes from the router's extraction, whose
SPEF holds about 30% more data than sign-off's. It was not traced further.
