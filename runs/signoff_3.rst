..
   ==========================================================================
   signoff_3.rst : third full sign-off run
   ==========================================================================

==================================
Run record: third full sign-off run
==================================

1. Run
======

The third full sign-off run read the layout of commit ``1ed052a``, with the
ECO stage, the 100 um clock leaves and the load margins, on eight cores,
and wrote its figures to ``runs/signoff.csv``. It took 57 minutes, 49 of
them in the kit's DRC deck. Every check of the layout passed. The main
figures are given in the table below.

======================= ======================== =====================
Figure                  Value                    Limit
======================= ======================== =====================
Setup slack, func       0.876 ns slow,           0 ns
                        2.157 ns typical,
                        2.878 ns fast
Hold slack, func        0.386 ns slow,           0 ns
                        0.241 ns typical,
                        0.123 ns fast
Setup slack, shift      7.038 ns slow            0 ns
Hold slack, shift       0.123 ns fast            0 ns
Clock slew              78.9 ps, typical         150 ps
Port register skew      0.135 ns, slow           0.5 ns
Register clock skew     0.304 ns                 not limited
Insertion delay         2.819 ns, slow           not limited
Router markers          0                        0
DRC markers             0, main and extra rules  0
LVS                     13 of 13 items           all
Power, virus run        79.2 mW                  not limited
Static IR drop          7.44 mV (0.62%)          1.6% at the virus power
Cell area               860,759 um2              not limited
Utilization             56.1%                    not limited
======================= ======================== =====================

The verdict was SIGNOFF FAIL, on three checks, with the configuration of
that commit. The crossings check found 162 crossings with no
``[[crossing]]`` entry, and the equivalence and RTL checks found the scan
outputs and every scan flop's next state different from the synthesized
netlist and from the RTL, since the configuration did not yet declare the
scan inserted after synthesis. The RTL check also found 204 of 3,996 SRAM
inputs different, with 118 registers of the RTL unpaired.

2. Follow-up
============

The sign-off configuration was given the four crossings and the inserted
scan in commit ``5cd8d29``. The crossings, equivalence, RTL and structure
checks were then run again on the same layout with the new configuration,
with the results in the table below. The layout was not changed for it.

============= ============ ===========================================================
Check         Items        Notes
============= ============ ===========================================================
structure     6 of 6
equiv         6 of 6       compared with scan_en at 0, scan outputs not compared
crossings     6 of 6       structure only, the bench covers Gray coding and stability
rtl           7 of 7       280 of 26,152 compare points rest on 20,000 random cycles
============= ============ ===========================================================

Every sign-off check has now passed on this layout, but in two runs, not in
one. The pending list is therefore empty. The project's own checks were not
part of these runs.
