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

3. Survivors of the second run
==============================

The reasons given in section 2 held for four of the seven survivors. The
other three were weaknesses of the bench.

Mutant 106 keeps the read address of CAP3 from loading when the datapath
asks for a read, so each read of blocks 2 and 3 of capture buffer 1 takes
the address of the cycle before, one word behind. Blocks 2 and 3 are the
only ones held in CAP1 and CAP3, and every case searched one or two blocks,
so no search ever read those two macros. The ``cases`` run now adds the
first block of the wrap case repeated four times, searched with ``NK = 4``
once in each capture buffer. At a frequency word of 0 every block is wiped
alike, so the grid must be four times the case's grid, and the delay and
ratio must be the case's. In run A of section 4 the second of these
searches failed under mutant 106:

.. code-block:: text

   ERROR 3534260.164 ns: wrap over four blocks result word 0 is 0x00000008, expected 0x00000000

Mutant 6 keeps the CAP1 comparator from ever checking, which only a faulty
CAP1 can show. The new ``macro_faults`` run binds a site into every macro
model, gives each macro in turn one stuck read data bit, and requires BIST
to name that macro alone by packet, in the status packet and on
``bist_fail``. In run B of section 4 it failed under mutant 6:

.. code-block:: text

   ERROR 265606.984 ns: BIST by packet, CAP1 bit 3 of port A stuck at 0: bist_fail 0, expected 1

Mutant 97 drops ``BIST_EN`` one cycle after the last BIST access instead of
after six drain cycles. The functional SRAM model has no timing at that
pin, so BIST still passes, but the design specification (section 3.2)
requires the memory enables to stay low for two cycles on each side of a
change of ``BIST_EN``. The same sites now check that rule at the pins of
every macro, and in run B the FFT and grid banks broke it under mutant 97:

.. code-block:: text

   ERROR 88604.197 ns: acq_engine_tb.dut.u_search_core.u_fft0.u_macro.u_site.u_guard:
         access 1100 around a change of BIST_EN

The four mutants below change no output of the block under any stimulus,
with fault-free memories or with faulty ones. In run B each of them passed
every run, ``macro_faults`` included.

==== ==================================================================
No.  Why no stimulus at the ports tells it from the design
==== ==================================================================
4    ``bist_tw_ren`` loses its ``!bist_addr_q[8]`` term, so the twiddle
     macros are also read while the March addresses run from 256 to
     511. Their BIST address pins take ``bist_addr_q[7:0]``, so these
     are reads of words 0 to 255, which change no memory word.
     ``bist_tw_check`` still holds the term, so none of these reads is
     compared, and each compared read reaches the read data flops on
     the edge before its own compare. The last twiddle read of a BIST
     run, at address 511, reads word 255, which the design also reads
     last, so every register holds the same value when BIST ends. A
     faulty word gives the same fail map, because the compared reads
     are unchanged.
16   The grid banks are also read during the magnitude phase of the
     first block, whose sum ignores ``grid_data``. The address mux is
     unchanged, so these are the reads that every later block makes, on
     the same schedule, which keeps a read and a write of one row
     apart. ``grid_data`` is reloaded, but no other user is active
     then: the peak search of the previous bin ends before the
     magnitude phase starts (interface specification section 9), the
     monitor sums and flags only after its transforms, READ_GRID is
     refused during a run, and the BIST compares only under
     ``bist_check``. Reads change no memory word.
24   ``A_BIST_REN`` of TW0 is stuck at 1. The kit's model acts on it
     only with ``A_BIST_EN`` and ``A_BIST_MEN`` high, where a BIST
     write also puts the written word into the output register
     (write-through). The read data flops take that word on the edge of the
     compare of the read before it, which still sees the word read, and
     no compare is aligned with a write, so the fail map is unchanged.
     The last TW0 access of a BIST run is a read, so every register
     holds the same value when BIST ends.
92   ``result_start_count`` is loaded from ``busy_start`` in every
     cycle of a search or monitor run except the one after ``take``,
     instead of in that cycle alone. In the first cycle the buffer
     index still points at the capture searched before, but the load
     two cycles later replaces that value. A BUSY buffer keeps its
     start count until ``release_busy``, since the capture buffer
     writes a start count only into an EMPTY or FILLING buffer, and
     BIST, which empties both, is refused during a run. The register is
     read only as word 5 of the search result, after the run ends, and
     a run lasts at least one bin.
==== ==================================================================

4. Third run
============

At commit ``f08c22b`` the run ``signoff run signoff/acq_engine.toml --only
bench,coverage,mutants --out build/verif/mutants -j 4`` (run A) passes
bench, coverage and mutants. Run A takes the bench runs of
``design.json``, which now catch mutant 106. The bench list holds twelve
runs, the most that sign-off takes for one bench, and ``macro_faults``
needs the sites file besides. Run B, to ``build/verif/mutants_macro_faults``,
used the same configuration with the second bench below added:

.. code-block:: toml

   [[extra_bench]]
   top      = "acq_engine_tb"
   files    = ["tb/acq_engine_tb.sv", "tests/bench/macro_sites.sv"]
   plusargs = ["+test=macro_faults"]

Run B reported the lines below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 297 s
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: control: 90.0% by the design's own bench alone, which is what binds at a release
   mutants all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   mutants control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The figures of the three runs are compared in the table below.

================ ====================== ====================== ======================
Check            Second run (decabc3)   Run A (f08c22b)        Run B (f08c22b)
================ ====================== ====================== ======================
bench            not run                12 runs pass           12 runs pass
coverage, lines  99.7%                  99.7%                  99.8%
coverage, branch 99.2%                  99.2%                  99.4%
mutants, all     86.7% (26 of 30)       86.7% (26 of 30)       90.0% (27 of 30)
mutants, control 85.0% (17 of 20)       90.0% (18 of 20)       95.0% (19 of 20)
survivors        4, 6, 16, 24, 92, 97,  4, 6, 16, 24, 92, 97   4, 16, 24, 92
                 106
================ ====================== ====================== ======================

The survivors after run B are listed in the table below. Section 3 gives
the reason for each.

==== =============================================== ==========================
No.  Mutant                                          Status
==== =============================================== ==========================
4    twiddle BIST read enable kept on above address  no effect at the ports
     255
16   grid read enable kept on in the first block     no effect at the ports
24   TW0 BIST read enable stuck at 1                 no effect at the ports
92   capture start count loaded in every cycle of a  no effect at the ports
     run
==== =============================================== ==========================

``make macro-faults`` passed in Verilator and in the four-state simulator
with 18 BIST runs each, and ``make macro-faults-fault``, which expects every
fault one macro further along, failed each of the 16 faulty BIST runs on
its fail map and nothing else:

.. code-block:: text

   macro_faults BENCH PASS                 simulated   1592.5 us  wall   1.5 s
   macro-faults: PASS, 18 BIST runs in the simulator, 3 s
   macro-faults-fault: PASS, each of the 16 faulty BIST runs failed on its fail map, and nothing else failed

Mutants 6 and 97 are caught only by the
second bench, which a release does not count. The gate-level check was
not run, so the longer ``cases`` run is untried on the netlists, and the
macro fault run was not simulated on a netlist.

5. Fourth run: the survivors at the macro pins
==============================================

Four of the survivors of section 4 change no port of the block, but each
of them changes what some macro sees at its pins, against a rule of the
design specification. Mutants 6 and 97 were caught only by the macro fault
bench, which a release does not count. The RTL is unchanged. The checks
are in the testbench and the rules in the design specification.

The sites of ``tests/bench/macro_sites.sv`` now check the rules of the
table below at every macro's pins, sampled on the falling edge of the
clock. The bench was first given the sites in the bench list of
``design.json``, with the fault loop of ``macro_faults`` at the end of the
``bist`` run, and caught every mutant but 92 there. Sign-off's design check
refused that bench, since a design's own bench may not reach inside the
design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
         fail bench/inside: 4 places where the bench reaches inside the design: tests/bench/macro_sites.sv:515 bind RM_IHPSG13_1P_512x32_c2_bm_bist, ...

No check at the ports can see these mutants, and the RTL may not change,
so the pin checks can't stand in the design's own bench. The sites stay in
the second bench of both sign-off configurations, which now runs
``packets``, ``contention`` and ``reset_both`` with the sites bound besides
``macro_faults``. The bench list of ``design.json`` and the ``bist`` run
are as in release 1.2.

The runs of the second bench that caught each mutant in the run below are
given in the table below.

==== ================================ =============================== =========================
No.  Rule broken                      Design specification            Run that caught it
==== ================================ =============================== =========================
4    each port takes exactly the      3.4 (added: twiddle macros take contention
     March C- operations over its own only addresses 0 to 255)
     words
6    BIST names a macro with a stuck  interface specification 11      macro_faults
     read data bit in its fail map
16   the first block of a bin writes  4.3 (as written)                reset_both
     the power without reading
24   a read enable is high only with  3.2 (added)                     packets
     the memory enable high and the
     write enable low
92   the start count of a run is      1.2 (added)                     none
     loaded once, after the take
97   no memory enable within two      3.2 (as written)                contention
     cycles of a change of BIST_EN
==== ================================ =============================== =========================

The rules of sections 1.2, 3.2 and 3.4 were written into the specification
first. Section 1.2 now states that the register behind result word 5 is
loaded once a run, section 3.2 that a port is read only where the data is
used, and section 3.4 the March C- elements at each port, with the twiddle
macros limited to addresses 0 to 255. The grid rule of section 4.3 and the
guard of section 3.2 were already written.

The first lines that each mutant gave in the trial with the sites in the
design's own bench are these:

.. code-block:: text

   4:  ERROR 814079.175 ns: acq_engine_tb.dut.u_search_core.u_tw0.u_macro.u_site.u_port_a:
       March C- element 2 expects w0 of word 0, pins give REN 1 WEN 0 word 1
   6:  ERROR 1629858.899 ns: BIST by packet, CAP1 bit 29 of port A stuck at 1: bist_fail 0, expected 1
   16: ERROR 665527.395 ns: acq_engine_tb.dut.u_search_core.u_grid0.u_macro.u_site.u_grid:
       512 reads in block 0 of bin 0 of run 1, which writes without reading
   24: ERROR 291.278 ns: acq_engine_tb.dut.u_search_core.u_tw0.u_macro.u_site.u_port_a:
       BIST_REN high with BIST_MEN 0 and BIST_WEN 0
   97: ERROR 893024.080 ns: acq_engine_tb.dut.u_search_core.u_grid0.u_macro.u_site.u_guard:
       access 1100 around a change of BIST_EN

Under mutant 4 the twiddle macros take a read of word 0 at sequencer
address 256 and of word 1 at address 257, where element 2 expects its
write of word 0. Under mutant 24 the read enable of TW0 is high from the
first cycle after reset. The parts of the new rules that no mutant reaches
were each seen to fail on a pin forced in a trial build under
``build/verif/grid_debug``: the functional read enable and the block count of a later
grid block (``0 reads for 512 writes in block 1 of bin 0 of run 5``), a
``BIST_MEN`` while ``BIST_EN`` is low, a March cut short by ``BIST_EN``,
and a BIST access after the last operation.

Mutant 92 survives, for the reason of section 3. Loading the start count
in every cycle of a run loads the same value, because the start count of a
BUSY capture can't change before the run ends. The register drives no
macro pin and is read only as result word 5 after the run. Only a change
of the RTL could make the rule visible to a testbench, so the rule stands
in the specification without a check.

``signoff run signoff/acq_engine.toml --only
lock,design,bench,coverage,mutants --out build/signoff/mutants_3 -j 8``
reported the lines below in 3 min 17 s.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 52 s
         note: lines: 99.7% by the design's own bench alone, which is what binds at a release
         note: branches: 99.2% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 196 s
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: control: 90.0% by the design's own bench alone, which is what binds at a release
         note: survivor 92 (control): rtl/control.sv:343: u_control.take_done inverted

With both benches the run caught all 30 mutants and 19 of the 20 control
mutants, as the report's figures give (``mutants_percent`` 100.0,
``control_mutants_percent`` 95.0). The figures are compared in the table
below.

================ ====================== ====================== ======================
Check            Release 1.2            Fourth run, own bench  Fourth run, both
================ ====================== ====================== ======================
coverage, lines  99.7%                  99.7%                  99.8%
coverage, branch 99.2%                  99.2%                  99.4%
mutants, all     86.7% (26 of 30)       86.7% (26 of 30)       100.0% (30 of 30)
mutants, control 90.0% (18 of 20)       90.0% (18 of 20)       95.0% (19 of 20)
survivors        4, 6, 16, 24, 92, 97   4, 6, 16, 24, 92, 97   92
================ ====================== ====================== ======================

At the release bars, which count the design's own bench alone, mutants 4,
6, 16, 24, 92 and 97 still survive. Mutants 4, 16, 24 and 97 change only
what a macro sees at its pins, and mutant 6 shows only with a faulty
macro, so none of them can be caught without reaching inside the design.
Mutant 92 survives both benches.

In the trial with the sites in the design's own bench, ``--only gatesim``
passed 24 of 24 items with ``signoff/acq_engine.toml`` (``1_synth`` and
``9_final``) in 613 s and with ``signoff/acq_engine_eco.toml`` (``1_synth``
and ``10_eco``) in 636 s, so the sites also run on both netlists. Its
first attempt failed every run from random start 3 at 0 ns, because the
enable guard judged a falling clock edge at time 0 with random history
bits. Every rule now waits until it has seen ``rst_acq_n`` low. The
thirteen runs also passed in the four-state simulator on the RTL, and
``make macro-faults`` and ``make macro-faults-fault`` passed.

``signoff run --release`` refuses ``--only``, so the release figures
above are the notes for the design's own bench. The mutant draw is
unchanged.

6. A tie within a lane pair at the peak
=======================================

The one-line fault below, in the peak finder's comparison of the two
delays of a lane pair, passed every run of the bench at commit
``5748bc3``.

.. code-block:: text

   rtl/peak_finder.sv, line 198
   old: if (masked_q[2*p] >= masked_q[2*p+1]) begin
   new: if (masked_q[2*p] > masked_q[2*p+1]) begin

It gives a tie within a pair to the higher delay. The peak ``D`` is the
lowest delay that holds ``P1`` (interface specification, section 10.6), so
the fault shows at the ports only when ``P1`` is held by both delays of a
pair and the lower of them is the lowest delay that holds it. No case of
that commit had such a grid: ``clip_peak`` holds ``P1`` at delays 999 to
1,001, where 999 is the last delay of its row and wins by the order of the
rows. The thirteen runs of ``tb/run.sh`` with the bench of ``5748bc3`` on a
copy of the RTL with the fault all ended in BENCH PASS.

The model now writes the cases ``peak_tie_1000`` and ``peak_tie_1002``
(``tb/README.rst``, section 2.2), in which three clipped sums hold ``P1``
and the lowest of them is the first or the third delay of grid row 250.
The ``cases`` run searches both. With the fault it fails on word 0 of
both results, and nothing else:

.. code-block:: text

   ERROR 2496779.330 ns: peak_tie_1000 result word 0 is 0x000003e9, expected 0x000003e8
   ERROR 4034393.057 ns: peak_tie_1002 result word 0 is 0x000003eb, expected 0x000003ea

``make bench-faults``, which ``make ci`` runs, applies the fault from
``tests/cases/bench_fault_peak_tie.patch`` to a copy of the RTL and passes
only when the ``cases`` run fails on both of these errors. Given the bench
of ``5748bc3`` in place of the present one, it failed as it must:

.. code-block:: text

   bench-faults: FAIL, fault peak_tie ended in 'BENCH PASS', log in .../build/verif/bench_faults/peak_tie/run.log

The model's self-test also checks the rule on a grid with ``P1`` at three
delays from each of the four delays of a row. With a model that takes the
highest such delay, given by hand and not committed, that check failed.

``signoff run signoff/acq_engine.toml --only
lock,design,bench,coverage,mutants -j 8`` with the two cases reported the
lines below. With both benches its report gives 99.8% of lines, 99.4% of
branches, 30 of 30 mutants and 19 of 20 control mutants. These figures and
the survivor are those of the run of section 5.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 67 s
         note: lines: 99.7% by the design's own bench alone, which is what binds at a release
         note: branches: 99.2% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 243 s
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: control: 90.0% by the design's own bench alone, which is what binds at a release
         note: survivor 92 (control): rtl/control.sv:343: u_control.take_done inverted

``signoff run signoff/acq_engine.toml --only gatesim -j 4``, on the
netlists of ``make gds`` at commit ``c36e6bb``, ran the twelve runs with the
two cases on ``1_synth`` and ``9_final``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 709 s
         note: inputs that the RTL lacks were held: test_bypass=0
