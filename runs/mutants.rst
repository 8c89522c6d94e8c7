..
   ==========================================================================
   mutants.rst : mutation runs of the testbench
   ==========================================================================

================================
Run record: mutation runs
================================

1. First run
============

The first mutation run (``signoff run signoff/acq_engine.toml --only
coverage,mutants``, at commit ``cd8db54``) stopped before drawing a mutant.
With no mutant on, run ``test=gps`` failed on the RTL as the mutation flow's
front end reads it, and so did every run that searches:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 21 s
         error run: with no mutant on, run test=gps of acq_engine_tb does not
         pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR
         1239597.781 ns: gps result word 0 is 0x00000442, expected 0x000002db

The same bench passed on the RTL in Verilator and on the synthesized
netlist in the four-state simulator. Each module was then passed alone
through the same front end and put back into the RTL. Only
``capture_buffer`` failed. Its packing register was written by
``pack[4 * store_position[2:0] +: 4]``, whose select reaches bits 28 to 31
of a 28-bit register at position 7. The RTL never writes at that position,
but the front end treated the out-of-range write as undefined and filled
other bits with it. The write was recast as a loop over the seven slots,
and the buffer states as packed arrays. The whole RTL then passed through
that front end.

2. Second run
=============

At commit ``decabc3`` coverage and mutants both pass. The results are given
in the table below.

================ ============ =====================================
Check            Result       Figure
================ ============ =====================================
coverage         pass         99.7% of lines, 99.2% of branches
mutants, all     pass         86.7% caught (bar 85%)
mutants, control pass         85.0% caught (bar 70%)
================ ============ =====================================

Seven mutants survived. None of them changes a port of the block with
fault-free memories, for the reasons in the table below, and no test at the
ports can catch them. They stand as known weaknesses of the bench.

==== ============================================= ===========================================
No.  Mutant                                        Why no port shows it
==== ============================================= ===========================================
4    twiddle BIST read enable kept on above        the extra reads alias to words already
     address 255                                   tested and are not compared
6    CAP1 comparator check stuck at 0              shows only with a faulty CAP1
16   grid read enable kept on in the first block   the first block writes and does not use
                                                   the data that it reads
24   TW0 BIST read enable stuck at 1               a write with read enabled returns the
                                                   data written, which is not compared
92   capture start count loaded in every cycle     the count of the searched capture does
     of a run                                      not change during the run
97   BIST enable dropped one phase early           only the last reads' data is in flight,
                                                   and it is compared after the enable falls
106  capture read address loaded in idle cycles    the datapath reads one word in two cycles
                                                   and holds the address beforehand
==== ============================================= ===========================================
