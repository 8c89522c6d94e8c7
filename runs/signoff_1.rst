..
   ==========================================================================
   signoff_1.rst : first full sign-off run
   ==========================================================================

==================================
Run record: first full sign-off run
==================================

1. Run
======

The first full sign-off run read the layout of commit ``c393303``, both
modes at every corner, with seven cores. It took 46 minutes, of which the
kit's DRC deck took 45, most of it in two parts of the extra rules that run
on one core each. The checks of the layout passed, and the verdict was
SIGNOFF FAIL. The failing checks are listed in the table below.

============= ======================================================== ===============
Check         Sign-off's message                                       Cause
============= ======================================================== ===============
rtl           Cannot add cell ``\scan_enable_0_0`` because a signal    layout
structure     with the same name was already created                   layout
crossings     as above                                                 layout
equiv         as above                                                 layout
power         as above                                                 layout
ir            as above                                                 layout
parasitics    868 of 50896 loaded nets have no or partial parasitics   layout
gatesim       final netlist as above, ``reset_fe`` on the synthesized  layout, RTL
              netlist
bench         ``reset_fe``: no result of capture after ``rst_fe_n``    RTL
coverage      run ``reset_fe`` does not pass                           RTL
mutants       ``gps`` fails on the RTL as Yosys reads it               RTL
record        ``runs/signoff.csv`` has no row for acq_engine           not recorded
============= ======================================================== ===============

The checks that passed, with their main figures, are given in the table
below.

============= ============================================================
Check         Result
============= ============================================================
slack         setup met by 1.049 ns and hold by 0.097 ns, both modes
clocks        16 of 16 items, clock slew and port register arrivals
electrical    19 of 19 items, port buffers included
routing       6 of 6 items, no router marker, open or short
antenna       no violation
drc           3 of 3 items, no marker in the main and extra rules
lvs           13 of 13 items, the SRAMs compared at their pins
placement     3 of 3 items, grid 7 of 7, macros 19 of 19
============= ============================================================

2. Diagnosis and fix
====================

The scan enable tree named each buffer and the net that it drives alike
(``scan_enable_0_0``). The netlist that sign-off writes from the DEF then
held a cell and a wire of one name, which its netlist reader refused, and
every check that reads that netlist stopped. The parasitics of the 868
renamed nets were lost the same way. The buffers are now named
``scan_enable_buffer_L_I`` and their nets ``scan_enable_L_I`` (commit
``9eaeb74``).

The bench and mutant failures lay in the RTL and its bench and were mended
there. The record row is written by the next full run, made with
``--record``.
