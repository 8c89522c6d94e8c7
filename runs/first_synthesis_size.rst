..
   ==========================================================================
   first_synthesis_size.rst : cell count and choice of NUM_BUTTERFLIES
   ==========================================================================

====================================================
Run record: first synthesis and the butterfly count
====================================================

1. Runs
=======

The whole RTL was synthesized at the slow corner against 8.566 ns with both
values of ``NUM_BUTTERFLIES``, using the flow's synthesis script at commit
``a43a227``. The two-butterfly netlist was then taken through the floorplan
and detailed placement by ``make place``. The counts are given in the table
below.

================= ============== ============ ================= =============
NUM_BUTTERFLIES   Cells (synth)  Registers    Cells (placed)    Cycles a bin
================= ============== ============ ================= =============
2                 40,534         7,379        47,810            13,565
1                 32,230         6,346        not placed        26,365
================= ============== ============ ================= =============

The placed count includes 1,961 tie cells, since every flip-flop of the kit
has a reset pin and one without a reset in the RTL gets a tie. The cycles a
bin come from the datapath's unit testbench, one block in steady state.

2. Decision
===========

``NUM_BUTTERFLIES`` stays at 2. One butterfly would come nearer the
estimate of 31,000 placed cells (about 38,000 placed, judging by the growth
from synthesis to placement of the two-butterfly run), but it takes 26,365
cycles a bin, against the specification's 14,336 cycles for one Doppler bin
of one block. The cell count is an estimate, and function is not cut to
meet it. The two-butterfly design lies within the limit of 62,000 placed
cells.

3. Consequences
===============

The placed area is larger than the plan assumed, so the core came out at
4,453.9 x 1,115.1 um at 51.9% utilization after the floorplan, rather than
the planned 4,320 x 1,080 um. This leaves a strip of about 370 um at the
east end of each macro row without macros.
