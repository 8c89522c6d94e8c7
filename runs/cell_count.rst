..
   ==========================================================================
   cell_count.rst : placed cells by class and shared tie cells
   ==========================================================================

======================================================
Run record: placed cells by class and shared tie cells
======================================================

1. Cause
========

Every register of the kit has a reset pin, so the 5,712 registers without
a reset have it tied high, and the SRAMs take 1,960 constant pins (bit
masks, delay selects, unused data). Synthesis gives each constant one tie
cell. Timing-driven global placement buffered these two nets like any
other: the high one became a tree of 1,373 buffers and inverters, 32 deep,
and the low one a tree of 143. Placement's repair then gave each SRAM pin a
tie cell of its own (1,960 added), but left the tree in front of the reset
pins. The routed design of commit ``f663cbc`` thus held 1,433
``sg13g2_tiehi`` and 529 ``sg13g2_tielo``, all but one with a single load,
and 1,186 buffers and inverters that carried a constant.

2. Fix
======

Placement now traces every constant input back to its tie cell through the
buffers and inverters, with its value, and removes the tie cells, buffers
and inverters. A sweep from west to east then takes the westmost load left
and the nearest loads left with it, up to the fanout limit of 8, from a
50 um square whose west edge it sits on, and gives the group one tie cell at
its centre. The tie nets and cells are marked dont_touch, so that later
repair does not part them again. Function is kept: the final netlist was
proven equivalent to the RTL, and the equivalence check failed, as it must,
on the netlist with one AND gate made an OR.

The router's own means were tried first. ``repair_tie_fanout`` gives each
load its own tie cell and has no option to share. The router's own
tie-sharing command shared register loads by up to 8 but kept each SRAM pin
on a tie cell of its own, which left 2,814 tie cells. Placement's repair
reports 366 of the shared tie nets as holding more pins or wire than it
would give one tie cell, and leaves them as marked. Sign-off's electrical
check, which holds every net to fanout 8 and to Liberty's slew and
capacitance limits, passed on them.

The constant inputs and their tie cells are given in the table below.

============= ============ ============ ============
Value         Inputs       Tie cells    Tie cells
                           before       after
============= ============ ============ ============
1             7,147        1,433        989
0             532          529          104
============= ============ ============ ============

Of the 7,679 inputs, 5,712 are register reset pins, 1,960 SRAM pins and 7
register data inputs.

3. Cells by class
=================

The final stage writes ``9_final_cells.rpt``. It finds the clock trees by
tracing each clock from its port through buffers, inverters and clock
gates, the scan enable and reset trees from their roots, registers and
clock gates by their Liberty timing arcs, and tie cells by their Liberty
function. The remaining buffers are classed by the instance names that
synthesis and each repair step give. A class of unclassified cells lists
any cell that none of these rules takes, and was empty in both runs. Fill
cells are not counted. The figures below are from the final stage of
commit ``f663cbc`` before and ``abed344`` after, both at four router
threads.

======================= ========= ========= ============= =============
Class                   Before    After     Area before   Area after
                                            (um2)         (um2)
======================= ========= ========= ============= =============
Logic                   30,911    30,928    292,254.5     292,178.3
Registers               7,373     7,373     468,548.8     468,523.4
Clock gates             13        13        401.0         401.0
Tie cells               1,962     1,093     14,239.4      7,932.6
Clock trunk             6         6         141.5         141.5
Clock trees, registers  1,507     1,610     20,814.8      20,069.1
Clock tree, SRAMs       30        30        910.8         910.8
Scan enable tree        1,294     1,058     8,896.0       10,490.9
Reset trees             343       239       2,917.6       2,387.8
Port buffers            97        97        909.0         881.8
Hold buffers            856       526       7,036.2       6,192.5
Repair buffers          6,211     4,863     43,656.3      34,745.8
Antenna diodes          6         6         32.7          32.7
Macros                  16        16        1,923,262.5   1,923,262.5
Unclassified            0         0         0.0           0.0
Total                   50,625    47,858    2,784,021.1   2,768,150.6
======================= ========= ========= ============= =============

The repair buffers fell by 1,348, of which 1,186 were the constant tree.
The register clock tree came out with 103 more buffers and a mean latency
0.28 ns shorter at the slow corner (2.365 against 2.643 ns), so the SRAMs
are clocked 0.64 to 0.75 ns ahead of the registers, against 0.91 to
1.01 ns. Hold repair at the clock tree stage therefore added 334 buffers
at the SRAM inputs, against 138, but the whole flow ended with 330 fewer
hold buffers.

4. Timing and run time
======================

The timing of both layouts is given in the table below. Sign-off ran only
``slack`` and ``electrical``, and both passed on both layouts.

========================== ========= =========
Figure                     Before    After
========================== ========= =========
Flow setup, slow (ns)      1.083     0.985
Flow hold, slow (ns)       0.404     0.317
Flow hold, fast (ns)       0.143     0.108
Sign-off setup, slow (ns)  0.876     0.961
Sign-off hold, fast (ns)   0.123     0.075
Routed wire (mm)           3,781     3,727
Detailed route (s)         66        95
Floorplan to final (s)     105       135
========================== ========= =========

The sign-off hold item after is an SRAM input of the capture buffer, whose
clock lead shrank as section 3 says. Detailed routing took 26 to 33 s more
in three runs of the after layout. A run with every SRAM pin on a tie cell
of its own took 101 s, so the shared SRAM ties are not the cause, which was
not found. The GDS, DRC, LVS and the other sign-off checks were not run on
the after layout. The netlist simulations of scan shift, reset and BIST
passed on it.
