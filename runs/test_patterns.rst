..
   ==========================================================================
   test_patterns.rst : stuck-at patterns of the delivered netlist
   ==========================================================================

======================================================
Run record: stuck-at patterns of the delivered netlist
======================================================

Sections 1 to 5 record release 1.3. Section 6 records release 1.4, whose
netlist carries the test points and the spare cells.

1. Method
=========

``make patterns`` reads the delivered netlist (``build/flow/10_eco.v``,
SHA-256 ``b42cce96...``) and its scan chain view. ``dft/model.py`` takes
every cell's function, flip-flop and clock gate behaviour from the kit's
Liberty (typical corner) and the macros' pin directions from theirs, and
stops on a netlist line that it can't read, a cell with no function, or a
view that differs from the chains traced in the netlist. Each scan flop
becomes a capture function of its pins, its clock gate's enable and the
pulsed domain, so the generator may choose either clock for a capture. The
fault list holds stuck-at 0 and 1 on every signal pin of every standard
cell, 346,326 faults, and is collapsed by equivalence (an input at a value
that fixes the output, and a net with one load) to 250,166.

The generator (``dft/atpg.cpp``) then classes every collapsed fault as
follows.

1. A fault on an unconnected pin is redundant.
2. A fault at the value that its pin holds under the test setup is tied.
3. A fault that changes the shift (clock tree, scan path, scan enable,
   reset pins, scan flop outputs) is judged by the chain test. Each chain
   is loaded with a fixed pseudo-random word and unloaded with no capture.
   The fault is detected where the cells after the last broken cell of a
   chain are sure to unload a value that differs from the word, whether that
   cell is stuck, frozen at an unknown value, or takes its data input while
   shifting. In the last case its data input is simulated edge by edge
   from the known shift state, with the functional inputs at 0 and the
   macro read data unknown.
4. A fault that reaches only macro inputs is blocked by a macro.
5. The rest are targets for the capture. Three batches of 64 random
   patterns are fault simulated first, then PODEM generates a test cube for
   each target left, with the macro outputs unknown, up to 1,000
   backtracks. Cubes are merged into 1,024 open patterns, filled at random
   and fault simulated. A target proven untestable is searched again with
   the macro outputs as free inputs and the macro inputs observed: it is
   blocked by a macro where a test then exists, and redundant where none
   does. A search that reaches its limit leaves the fault undetected.
6. Reverse-order fault simulation drops the patterns that detect nothing
   new, and a forward simulation names each fault's first detecting
   pattern.

The seed is 1, the engine runs at 4 threads, and the same netlist gave the
same patterns and classes at 4 and at 8 threads. ``dft/stil.py`` writes the
STIL file and ``dft/coverage.py`` the fault list and the report. The whole
target took 94 s, and the STIL file holds 9.1 MB.

2. Results
==========

The generator reported the lines below.

.. code-block:: text

      8.6 s  chain test: 60983 faults detected, 978 blocked by macro read data, 2759 shift faults left undetected
      8.6 s  structure: 2590 faults reach only macro inputs, 0 reach nothing
     70.9 s  deterministic: 19240 tests, 18778 merged, 304 redundant, 2496 blocked, 1110 aborted, 560 patterns
     71.2 s  compaction: 560 patterns to 511
     71.7 s  classes: DT 231904, RE 306, TI 8693, MB 6108, UD 3155, patterns 512
   patterns: PASS, test coverage 96.16% (target 95%), fault coverage 92.70%, 512 patterns, 26.34 ms at 20 MHz

The classes add up to the fault total, as the table below gives.

==================== ========= ============
Class                Faults    Uncollapsed
==================== ========= ============
Detected             231,904   322,327
Redundant            306       335
Tied                 8,693     8,993
Blocked by a macro   6,108     10,854
Undetected           3,155     3,817
Total                250,166   346,326
==================== ========= ============

The test coverage is 96.16% and the fault coverage 92.70%, over collapsed
faults (95.65% and 93.07% over uncollapsed ones). The set has 512 patterns,
the chain test and 511 captures (468 on ``clk_acq``, 43 on ``clk_fe``), and
takes 526,848 cycles of 50 ns, or 26.34 ms.

Cells that carry no hierarchical name are counted with the first named
cell that they drive. The units are compared in the table below.

=================================== ======== ======== ====== ====== =========
Unit                                Faults   Detected MB     UD     Test cov.
=================================== ======== ======== ====== ====== =========
u_search_core.gen_butterfly[0]      42,115   40,907   5      280    99.31%
u_search_core.gen_butterfly[1]      42,032   40,655   2      459    98.88%
u_search_core.u_nco                 21,461   20,524   1      362    98.26%
u_search_core.u_monitor             17,544   16,770   0      103    99.39%
u_search_core.u_peak                16,855   15,834   2      313    98.05%
u_packet_tx                         16,279   15,569   1      251    98.41%
u_search_core.u_sequencer           13,564   12,764   1      166    98.71%
u_search_core.u_accumulator         10,371   9,274    516    47     94.28%
u_search_core.u_crossbar            9,670    9,294    1      88     99.05%
u_capture_buffer                    9,436    7,705    934    238    86.80%
u_packet_rx                         8,060    7,501    5      177    97.63%
u_control                           7,593    7,018    5      208    97.05%
u_search_core (its own cells)       7,228    4,891    1,605  96     74.20%
u_sample_fifo                       5,996    5,501    5      172    96.88%
u_search_core.u_code                5,608    4,682    529    27     89.39%
BIST, comparators and resets        5,519    5,236    4      53     98.92%
twiddle units and tables            5,349    4,493    500    55     89.01%
clock trees                         3,234    3,130    44     60     96.78%
macro wrappers of the core          2,158    64       1,948  0      3.18%
top level                           94       92       0      0      100.00%
=================================== ======== ======== ====== ====== =========

The macros block 6,108 faults, by the nearest macro as the table below
gives. The FFT, grid and code spectrum macros lose about 460 each, and the
capture and twiddle macros 190 to 280 each.

========================================= ======= ====== ====== ====== ====== =====
Macro                                     Addr.,  Clock  Read   Read   Write  Total
                                          enables        data   data,  data
                                                                shift
========================================= ======= ====== ====== ====== ====== =====
u_search_core.u_cs1                       95      0      192    68     136    491
u_search_core.u_fft1                      139     8      192    86     64     489
u_search_core.u_cs0                       81      0      192    79     128    480
u_search_core.u_fft2                      133     2      192    77     64     468
u_search_core.u_fft0                      130     4      192    74     64     464
u_search_core.u_grid3                     139     2      192    71     60     464
u_search_core.u_grid1                     126     4      192    79     62     463
u_search_core.u_fft3                      125     4      192    73     64     458
u_search_core.u_grid0                     140     2      192    79     36     449
u_search_core.u_grid2                     134     2      192    73     22     423
u_capture_buffer.g_macro[0]               67      8      96     34     78     283
u_search_core.gen_second_table.u_tw1      87      4      96     34     60     281
u_capture_buffer.g_macro[2]               56      2      96     35     60     249
u_search_core.u_tw0                       77      2      96     41     22     238
u_capture_buffer.g_macro[3]               48      0      96     43     34     221
u_capture_buffer.g_macro[1]               31      0      96     32     28     187
Total                                     1,608   44     2,496  978    982    6,108
========================================= ======= ====== ====== ====== ====== =====

The undetected faults are 2,701 shift faults whose data input stays unknown
while shifting (it reads a scan input or another broken cell, or the
values it takes match the chain test word), 396 aborted searches and 58
clock faults whose frozen cells sit at the end of their chains. The 306
redundant faults were proven untestable by complete searches, and the
8,693 tied faults sit on pins held by tie cells, ``test_mode`` or the
resets.

3. Proof by simulation
======================

``make patterns-sim`` (``checks/patterns_sim.py`` and
``checks/patterns_sim_tb.sv``) reads the STIL file as a tester would, with
its own reader, which fails on any statement it can't read, on chains that
differ from the view, and on any cycle that breaks the test setup. It
applies every pattern to the delivered netlist through the chains, shift
and capture, in four states with the kit's cell and SRAM models at zero
delay, and counts an X or Z at an unmasked strobe as a mismatch. The good
run passed on every bit:

.. code-block:: text

   STIL build/patterns/acq_engine.stil: 512 patterns, 526848 cycles, 525823 with a clock pulse, 3565011 unmasked strobes
   four-state: patterns 0 to 19, 138139 unmasked strobes, 0 of them unknown (X or Z)
   four-state: all patterns, 3565011 unmasked strobes, 0 of them unknown (X or Z)
   patterns-sim: PASS, 512 patterns applied, 526848 cycles, 3565011 bits compared, 0 mismatches, 0 unknown, 138 s, 0.270 s a pattern

The fault injection is the check's bad input. It draws 200 detected faults
with seed 1, spread over 12 units and 52 cell types (165 on input pins and
35 on output pins). A ``force`` on a cell's input port moves its whole net
in the simulator, so each drawn fault is put into a copy of the netlist as
a multiplexer on that one pin (or on the net that an output pin drives),
and all of them are selected from one compile. Each fault is simulated on
its detecting pattern alone, from load to unload, and must mismatch there.
Each of those 51 patterns is also run on the copy with no fault selected
and must match. Every fault was seen:

.. code-block:: text

   fault      instance                               pin     sa cell               pattern        mismatches  first mismatching strobe
   fault    1 rebuffer4943                           A       0  sg13g2_inv_8             1     16 mismatches  first pattern 1 load_unload shift 133 scan_out[3] u_packet_rx.cmd_tready$_DFF_PP0_ expected 0 got 1
   fault   10 tie_high_75_cell                       L_HI    0  sg13g2_tiehi             0    550 mismatches  first pattern 0 load_unload shift 0 scan_out[0] u_search_core.fft_b_q[25]$_DFF_P_ expected 1 got 0
   fault   32 u_reset_acq.stage2$_DFF_PN0_           RESET_B 0  sg13g2_sdfrbpq_1         0    550 mismatches  first pattern 0 load_unload shift 0 scan_out[0] u_search_core.fft_b_q[25]$_DFF_P_ expected 1 got 0
   fault   39 u_control.capture_enable$_DFFE_PP0P_   SCD     0  sg13g2_sdfrbpq_2         0    505 mismatches  first pattern 0 load_unload shift 0 scan_out[4] u_search_core.grid_b_q[3]$_DFF_P_ expected 1 got 0
   fault   41 _47072_                                C       0  sg13g2_or3_1           459      9 mismatches  first pattern 459 load_unload shift 739 scan_out[2] u_search_core.gen_butterfly[1].u_butterfly.rotated_q[10]$_DFF_P_ expected 1 got 0
   ...
   patterns-sim: PASS, 200 of 200 drawn faults mismatched on their detecting pattern, 51 control runs clean, seed 1, 122 s

``make patterns-sim-fault`` flips one unmasked expected bit in a copy of
the STIL, and the good run then failed on that bit alone:

.. code-block:: text

   MISMATCH pattern 81 load_unload shift 545 scan_out[3] u_search_core.u_sequencer.stage[3]$_DFFE_PP0P_ expected 1 got 0
   patterns-sim-fault: PASS, the flipped bit failed the run alone: pattern 81 load_unload shift 545 scan_out[3] u_search_core.u_sequencer.stage[3]$_DFFE_PP0P_, L to H

The two targets took 7 min 19 s together. Of the 200 drawn faults, 75 are
detected by the chain test and the median detecting pattern is 1, since
most faults fall to the first patterns; the latest is pattern 459. The
200 faults bound the share of wrongly claimed detections to about 1.5% at
95% confidence, not lower. The draw balances the units, so the large
datapath units get fewer faults than their share. The redundant, tied,
blocked and undetected classes are not checked by simulation, and no bit
that the generator masks is compared.

4. Bad inputs
=============

``make patterns-fault`` gives the model four bad inputs. Each stopped it
with its own message:

.. code-block:: text

   patterns-fault: caught, model: FAIL, build/patterns/fault/unread.v:227009: expected '(', found 'is'
   patterns-fault: caught, model: FAIL, cell sg13g2_nand2_1: no Liberty function for its output
   patterns-fault: caught, model: FAIL, chain 1 holds 1024 flops in the netlist, 1023 in the view
   patterns-fault: caught, model: FAIL, chain 5 position 300: the netlist has u_search_core.u_monitor.mon_powers[125]$_DFFE_PP_ Q true, the view u_search_core.u_monitor.mon_powers[123]$_DFFE_PP_ Q true
   patterns-fault: PASS, every bad input stopped the model

``make ci`` runs the patterns and these bad inputs on the placed netlist,
whose chains are already stitched: 509 patterns and 96.10% test coverage
there, in 88 s.

5. Not run
==========

No transition or other delay fault patterns were generated, and no
pattern was run at speed. The macro arrays are left to the memory BIST.
The patterns were simulated at zero delay on the netlist, not with the
layout's delays, and on no tester. The chain test covers the shift faults
only as far as the generator can prove their effect, and the 2,701 shift
faults it can't show stay undetected. Equivalence collapsing alone was
used, and dominance was not. The test point estimate of the integration
notes (section 8.3) is an upper bound from the generator's relaxed
searches, not from a netlist with the test points.

6. Release 1.4: test points
===========================

6.1 Test setup and method
-------------------------

Release 1.4 adds a read-data bypass mux on each of the 832 macro output bits
that logic reads, one observation flop on the XOR of each macro port's
address and enables (24 flops, 230 XOR cells), and the new input
``test_bypass``. The generator's test setup holds ``test_bypass`` at 1 in
shift and in capture, so every mux whose BIST run flag (``u_mbist.hold``,
a scan cell) is loaded with 0 passes the macro's write data to the read
registers. Three further changes were made to the method.

1. The test setup pulses ``rst_acq_n`` and ``rst_fe_n`` low for one cycle
   before the first load, with ``test_mode`` at 1, which hands the pins
   straight to the flops. The chain test then starts from a known state in
   the 1,685 flops with a reset, where a fault does not disturb that reset.
   A cell whose data input reads its own value or the cells after it in
   its chain becomes known from that state.
2. The chain test gets a second load and unload with the complement word.
   The second pass starts from the state that the first leaves, and both
   are simulated edge by edge as one sequence. The generator counts the
   shift-path faults that only the second pass shows and logs that count
   as the estimated gain. The pass is kept only where the gain is above 0.
3. Two classes are added. ``BT`` holds the faults that only the memory
   BIST shows. They stay in the testable faults and count as not
   detected. ``SP`` holds every fault of the spare cells (instances named
   ``spare_*`` and the tie cells that feed them alone), which stand outside
   both coverage figures.

The model puts a fault in ``BT`` by where it lies, and the reasons are
given below.

* The array input A0 of a bypass mux, and any buffer that placement put
  between the macro output and A0. It passes only with the select at 0,
  where the patterns see an unknown array. The March test reads 0 and 1
  through it.
* A fault that forces a select to 1: the mux S pin stuck at 1, the select
  net and its buffers at the value that gives 1, and the run flag input of
  the select gate stuck at its idle value. The patterns would need the
  array value under the select at 0. The BIST comparators then read the
  write data, which holds still during the March elements, so the r0 or r1
  read fails. The run flag input is shown that way only where the tester
  keeps ``test_bypass`` at 1 through the BIST run, as the BIST test of the
  final netlist does.
* A fault that reaches only BIST data or address inputs of a macro
  through buffers and inverters, and that no pattern detects. Every March
  element writes and reads both values at every bit and every address.

A fault that forces a select to 0 (the S pin stuck at 0, the select net
at the value that gives 0) is seen by neither. The BIST runs with every
select at 0, and a pattern would need a known array value. These faults
are classed as blocked by a macro, cause "bypass select held at 0". The
estimate of the design review had counted them as shown by the BIST.

6.2 Results
-----------

The figures are taken on the placed netlist with chains stitched, before
any routing (``build/flow/5_place.v`` of the first 1.4 layout, SHA-256
``15beac10...``, copied before the next layout replaced it). The
generator reported the lines below.

.. code-block:: text

     20.4 s  chain test: 59465 faults detected by the first pass, 2645 shift faults left
     20.4 s  second chain test, complement word: estimated gain 72 shift faults, pass kept
     20.4 s  chain test: 59537 faults detected, 258 blocked by macro read data, 2315 shift faults left undetected
     20.4 s  structure: 1395 faults reach only macro inputs, 0 reach nothing
     74.6 s  deterministic: 19133 tests, 18712 merged, 298 redundant, 15 blocked, 1071 aborted, 554 patterns
     74.9 s  compaction: 554 patterns to 487
     75.4 s  classes: DT 236661, RE 298, TI 8742, MB 1911, UD 2647, BT 3363, SP 0, patterns 489
   patterns: FAIL, test coverage 96.76% (target 98%), fault coverage 93.31%, 489 patterns, 25.31 ms at 20 MHz

The classes add up to the fault total, as the table below gives. The same
target on a copy of the routed netlist of that layout (``9_final.v``,
``c929185e...``, with clock trees and no spare cells) is given beside it.

==================== ========= ============ ============
Class                Placed    Uncollapsed  Routed
==================== ========= ============ ============
Detected             236,661   326,934      240,118
Redundant            298       329          298
Tied                 8,742     9,052        8,742
Blocked by a macro   1,911     3,062        1,976
Undetected           2,647     3,307        2,585
Memory BIST only     3,363     4,792        3,457
Spare cells          0         0            0
Total                253,622   347,476      257,176
==================== ========= ============ ============

The test coverage is 96.76% on the placed netlist and 96.77% on the routed
one, and the fault coverage 93.31% and 93.37%. The target of 98% is
missed. The faults shown by the memory BIST only are 1.37% of the
testable ones. The set has 489 patterns, two chain tests and 487 captures,
and takes 506,166 cycles of 50 ns, or 25.31 ms (release 1.3: 512 patterns,
26.34 ms). The whole target took 109 s. The same model gave the same
patterns and classes at 2 and at 4 threads.

The test points hold 9,368 collapsed faults, more than the estimate of
about 6,000, since the mux pins and the XOR tree inputs collapse little. Of them 5,656
are detected, 2,643 are shown by the BIST only, 966 are selects held at 0,
and 28 are undetected (the scan enables of 14 observation flops, and 14
faults on buffers that placement put into the test point nets).

6.3 Shift-path faults
---------------------

The faults that change the shift and that the chain test leaves unshown
are compared in the table below, all on the same placed netlist. Release
1.3's row comes from that release's own model and generator on the
netlist with its test points taken out (section 6.6).

=============================================== =========== ============ =======
Chain test                                      Undetected  Blocked by   Total
                                                            read data
=============================================== =========== ============ =======
Release 1.3, without test points                3,186       1,049        4,235
Test points, one pass                           3,303       459          3,762
Test points, complement pass added              3,254       446          3,700
Test points, reset and complement pass (1.4)    2,315       258          2,573
=============================================== =========== ============ =======

The complement pass gains 62 faults alone and 72 after the reset, where
the first pass leaves 2,645. The reset pulse gains 1,117 faults, and the
bypass takes the faults blocked by read data while shifting from 1,049 to
258. Of the 2,573 left, 2,285 are scan enables stuck at 0, at a cell or at
a buffer of the scan enable tree, where the data input reads the cell's
own value or cells after it in its chain. Those cells are fed only by the
broken cell while shifting, and 5,712 of the 7,397 flops have no reset, so
they start unknown. An unknown value that reaches a feedback (a counter
bit, a hold mux) then stays unknown through both passes.

6.4 Coverage by macro and by unit
---------------------------------

The faults that a macro blocks or that only the BIST shows are counted by
the nearest macro in the table below. The logic behind the read data is
now blocked by at most 9 faults at a macro, against 96 to 192 in release
1.3. The causes are (1) a select held at 0, (2) address, enables and other
inputs not observed, (3) read data unknown, (4) read data unknown while
shifting, (5) write data not observed, and in ``BT`` (6) a mux array input,
(7) a select forced to 1 and (8) a BIST data or address input.

========================================= ==== ==== ==== ==== ==== ===== ==== ==== =====
Macro                                     (1)  (2)  (3)  (4)  (5)  (6)   (7)  (8)  Total
========================================= ==== ==== ==== ==== ==== ===== ==== ==== =====
u_search_core.u_grid3                     74   79   0    66   6    128   75   50   478
u_search_core.u_grid2                     75   66   9    39   2    128   76   60   455
u_search_core.u_grid1                     74   75   0    9    8    128   75   48   417
u_search_core.u_fft0                      74   79   0    2    0    128   75   40   398
u_search_core.u_fft2                      74   69   0    0    0    128   75   50   396
u_search_core.u_grid0                     74   33   3    35   0    128   75   48   396
u_search_core.u_fft3                      74   46   0    10   0    128   75   50   383
u_search_core.u_fft1                      74   31   0    7    0    128   75   64   379
u_search_core.u_cs1                       74   20   0    0    10   128   75   60   367
u_search_core.u_cs0                       74   17   0    5    10   128   75   54   363
u_search_core.u_tw0                       37   46   1    28   0    64    38   36   250
u_capture_buffer.g_macro[0]               37   12   0    30   0    64    38   30   211
u_search_core.gen_second_table.u_tw1      37   15   2    8    0    64    38   42   206
u_capture_buffer.g_macro[1]               37   12   0    17   0    64    38   32   200
u_capture_buffer.g_macro[3]               37   8    0    0    12   64    38   34   193
u_capture_buffer.g_macro[2]               37   17   0    2    2    64    38   22   182
Total                                     963  625  15   258  50   1,664 979  720  5,274
========================================= ==== ==== ==== ==== ==== ===== ==== ==== =====

Of the 625 faults of cause (2), 232 lie on buffers that placement put
between the observation tap and a functional address or enable pin
(``rebuffer*`` 182, ``load_slew*`` 26, ``hold*`` 16, tie cells 8), 218 on
BIST enables and ``BIST_EN``, and 175 on bit-mask and delay inputs, mostly
tie cells. The main units are compared in the table below. The test
points are a unit of their own, and the macro wrappers are left out.

=================================== ======== ======== ====== ====== ====== =========
Unit                                Faults   Detected MB     UD     BT     Test cov.
=================================== ======== ======== ====== ====== ====== =========
u_search_core.gen_butterfly[0]      42,010   40,809   6      266    0      99.34%
u_search_core.gen_butterfly[1]      42,079   40,724   1      429    0      98.96%
u_search_core.u_nco                 21,459   20,574   3      314    0      98.48%
u_search_core.u_monitor             17,518   16,754   0      92     0      99.45%
u_search_core.u_peak                16,835   15,794   4      328    0      97.94%
u_packet_tx                         16,290   15,573   3      258    0      98.35%
u_search_core.u_sequencer           13,498   12,736   0      138    0      98.93%
u_search_core.u_accumulator         10,132   9,514    51     30     0      99.16%
u_search_core.u_crossbar            9,730    9,350    0      94     0      99.00%
test points                         9,368    5,656    966    28     2,643  60.86%
u_capture_buffer                    8,956    8,083    114    80     118    96.28%
u_packet_rx                         8,069    7,515    0      183    0      97.62%
u_control                           7,564    7,110    2      95     0      98.65%
u_search_core (its own cells)       6,470    5,682    103    68     0      97.08%
u_sample_fifo                       5,980    5,600    0      60     0      98.94%
u_search_core.u_code                5,364    4,918    5      73     0      98.44%
twiddle units and tables            5,039    4,606    51     43     50     96.97%
BIST, comparators and resets        5,577    5,303    7      50     0      98.94%
=================================== ======== ======== ====== ====== ====== =========

6.5 Why 98% is not reached
--------------------------

Of the 244,582 testable faults, 98% needs 239,691 detected, 3,030 more
than the set detects. The faults that the patterns can't show by
construction are 4,326 (1.77%): 3,363 shown by the BIST only and 963
selects held at 0. The other 3,595 are 2,285 shift-path faults of section
6.3, 625 unobserved macro inputs, 258 blocked while shifting, 332 aborted
searches, and 95 in smaller groups (write data, clocks, read data). The
set would reach 98% only if 84% of these were detected. The attempts are
compared in the table below.

==================================================== ========== ==========
Attempt                                              Detected   Test cov.
==================================================== ========== ==========
Test setup with ``test_bypass`` at 1, one chain pass 235,472    96.28%
Complement chain pass added                          235,534    96.30%
Reset pulse before the chain test                    236,661    96.76%
Backtrack limit of 4,000 instead of 1,000            236,695    96.78%
==================================================== ========== ==========

The backtrack limit of 4,000 gained 34 faults for 45 s more and was not
kept. The patterns and the BIST together show 240,024 faults, 98.14% of
the testable ones, but the BIST's faults are not counted. The remaining
recoverable group on the layout side is the 232 address and enable faults
behind placement buffers, which an observation tap on the pin side of
those buffers would show.

6.6 Faults that release 1.3 classed as blocked
----------------------------------------------

The synthesized netlist is the same as release 1.3's, so its cells keep
their names. ``make patterns-release-blocked`` takes release 1.3's model
and generator from that release's commit into a build folder, removes
the test points from a copy of the placed netlist
(``dft/release_blocked.py strip``: each macro output drives its read net
again, the observation flops leave their chains, which are closed over
them, and the selects, XOR trees and their buffers go), and runs them. It
gave 6,018 faults blocked by a macro, against 6,108 in the release 1.3
record on the routed netlist, and 95.97% test coverage against 96.10% on
the placed netlist of release 1.3. That run stands for release 1.3's
classes because it is that release's code on the same synthesized cells.
Classing the new netlist with ``test_bypass`` at 0 was not used, since the
observation flops would still show the address and enable faults that
release 1.3 could not. The list (``dft/release_blocked.txt``) is a
generated file, committed with its generator. Of its faults, 2,696 are now
detected under the same collapsed name, 720 are shown by the BIST only,
904 are still blocked and 34 undetected. The other 1,664 collapse under
another name, mostly into the new mux pins.

6.7 Proof by simulation
-----------------------

``make patterns-sim`` ran on the placed set. The reader checks that the
reset pulse falls in the test setup alone and that chain tests come
before the first capture. A chain test's injected fault is run from the
setup through every chain test before it.

.. code-block:: text

   STIL build/dft-work/p/acq_engine.stil: 489 patterns, 506166 cycles, 505187 with a clock pulse, 3541448 unmasked strobes
   four-state: patterns 0 to 19, 145102 unmasked strobes, 0 of them unknown (X or Z)
   four-state: all patterns, 3541448 unmasked strobes, 0 of them unknown (X or Z)
   patterns-sim-good: PASS, 489 patterns applied, 506166 cycles, 3541448 bits compared, 0 mismatches, 0 unknown, 92 s, 0.188 s a pattern

The draw now fills two quotas first: 50 faults from the list of section
6.6 that the set detects, and 20 on the test points, then 130 more across
units and cell types. The 50 were classed in release 1.3 as read data
unknown while shifting (17), write data not observed (17), address or
enables not observed (10) and read data unknown (6). The 20 lie on mux
inputs and outputs (7), XOR cells (6) and observation flops (7).

.. code-block:: text

   draw of 200 detected faults with seed 1: 12 units, 50 cell types, 44 patterns, 162 on input pins and 38 on output pins
   draw by kind: 50 blocked in release 1.3, 20 on a test point, 130 other
   fault    1 rebuffer2007                                       A       0  sg13g2_buf_1             1 MB-1.3        523 mismatches  first pattern 1 load_unload shift 1 scan_out[4] u_search_core.fft_b_q[51]$_DFF_P_ expected 1 got 0
   ...
   patterns-sim-inject: PASS, 200 of 200 drawn faults mismatched on their detecting pattern, 44 control runs clean, seed 1, 110 s

Two of the drawn faults are detected by the complement pass alone, and
both mismatched there. ``make patterns-sim-fault`` keeps its flipped bit,
which failed the good run alone, and gets a second bad input, a list of
release 1.3's blocked faults that names none of the detected ones, which
must stop the draw:

.. code-block:: text

   patterns-sim-fault: PASS, the draw stopped: only 0 detected faults blocked in release 1.3 to draw, 50 wanted
   MISMATCH pattern 78 load_unload shift 386 scan_out[4] u_search_core.u_peak.freq_q[23]$_DFFE_PP0P_ expected 0 got 1
   patterns-sim-fault: PASS, the flipped bit failed the run alone: pattern 78 load_unload shift 386 scan_out[4] u_search_core.u_peak.freq_q[23]$_DFFE_PP0P_, H to L

The set of the routed copy passed the same runs: 488 patterns with 0
mismatches in 95 s, and 200 of 200 drawn faults seen with their quotas
filled, in 114 s.

``make patterns-fault`` gets a fifth bad input, a bypass mux whose array
input is moved to ``test_bypass``, and stopped the model on each:

.. code-block:: text

   patterns-fault: caught, model: FAIL, chain 1 holds 1030 flops in the netlist, 1029 in the view
   patterns-fault: caught, model: FAIL, bypass mux test_point_capture0_a_bypass_0: its A0 input is not a macro output
   patterns-fault: PASS, every bad input stopped the model

6.8 Not run or failing
----------------------

The target fails at 96.76% against 98%, for the causes of section 6.5, and
stays listed as a miss. The placed netlist of the next layout
(``89597901...``, with 69 spare clusters) stops the model: placement
remapped the mux ``test_point_grid0_a_bypass_15`` into three gates
(``remap11721`` to ``remap11723``), so the select of ``grid0`` reaches a
cell that is no mux select. With that one select tree left to the
generator in a scratch copy of the model, that netlist gave 96.76% with
5,520 faults in the spare cell class, and its 491 patterns passed the good
run with 0 mismatches. Its injection run was not made. The release
netlist (``10_eco.v``) was not run, nor were its simulations. No
transition fault patterns were generated, and the BIST class rests on the
reasoning above, not on a fault simulation of the BIST.

6.9 Release layout
------------------

The layout of the record and release runs of 1.4 differs from the one of
sections 6.2 to 6.8 in two ways. Each observation tree also takes its
port's BIST address, enables and write data (564 XOR cells where there
were 230), and the spare cells stand in the placement. Its placed netlist
has every one of the 832 bypass muxes in place, so the model reads it
unchanged. The list of section 6.6 is used for its synthesized cells alone
(``checks/patterns_sim.py``), whose names every layout of the netlist
shares, since a buffer that a layout step numbers can be another cell in
another layout. The runs gave the lines below, the first in CI on the
placed netlist and the others on the delivered one (``10_eco.v``) of the
record run's layout.

.. code-block:: text

   patterns: OPEN, test coverage 96.89% (target 98%), fault coverage 93.45%, 498 patterns, 25.72 ms at 20 MHz
     20.3 s  second chain test, complement word: estimated gain 60 shift faults, pass kept
   patterns: OPEN, test coverage 96.96% (target 98%), fault coverage 93.56%, 486 patterns, 25.10 ms at 20 MHz
   patterns-sim: PASS, 486 patterns applied, 502093 cycles, 3531538 bits compared, 0 mismatches, 0 unknown, 91 s, 0.187 s a pattern
   patterns-sim: PASS, 200 of 200 drawn faults mismatched on their detecting pattern, 49 control runs clean, seed 1, 97 s

The classes of the delivered netlist are DT 241,671, RE 318, TI 8,756, MB
1,870, UD 2,612, BT 3,084 and SP 5,520, which add up to 263,831. The
design review estimated about 956 faults on the BIST address, enables and
data. Of these, 420 are left in the class BT, on cells between a tap and
its pin, and the coverage rose from 96.76% to 96.96%, measured on two
layouts. The target is still missed, and the
miss stands in ``signoff/pending`` as an open item rather than a failure.

6.10 Release 1.4.1: start values split into cases
-------------------------------------------------

Release 1.4.1 changes the pattern generator and the pattern simulation
alone. The netlist, the layout and the STIL are those of release 1.4.

Method. A shift-path fault that makes a scan cell take its data input
while shifting is shown by the chain test where the cells after it unload
a value that differs from the chain word. The generator shifts the broken
cell edge by edge in three values (section 6.3). Where its data input reads
its own value or cells after it in its chain, an unknown start value of
those cells stays unknown through a feedback such as a counter bit or a
hold mux, and the fault was left undetected. The generator now splits such
a cell's unknown values into cases. It runs the same sequence with 64
lanes, one case each. Where a lane's cell takes an unknown value, the lane
is copied into a free lane, and the two take 0 and 1. Since the three
valued simulation never makes an unknown known, every start state of the
chip follows one lane whose known values are its own. The fault counts as
detected only where the unload of every lane shows a known difference from
the chain word, by the last pass that a lane needs. Splits start at the
second pass first, when the first pass has loaded the other chains, and
then at the first edge. A fault whose cases outgrow 64 lanes stays
undetected. The fault stays in the class ``DT`` with the cause "chain test,
start values split into cases", the coverage report counts those faults,
and ``make patterns`` lists them in ``build/patterns/acq_engine.split``.

Before the method was kept, a trial copy of the generator was run on the
delivered netlist of release 1.4. Splitting from the first edge alone
gained 153 faults, since the other chains hold unknown start values for
most of the first pass and the cases outgrow the lanes. Splitting from the
second pass gained 515, and both in turn 527. With 1,024 lanes in place of
64 the gain rose by 7 faults for a longer run, and that was not kept. Of
the faults left, most read tens of cells after them in the chain that the
first pass left unknown, and the rest read cells broken in other chains by
the same scan-enable fault, or macro outputs under a select that the shift
moves.

Results. The generator gave the lines below on the delivered netlist of
release 1.4 (``10_eco.v``, SHA-256 ``04ba1f26...``, from the release run's
build) and on its placed netlist (``5_place.v``, ``8ae99efd...``), the
netlist that CI runs.

.. code-block:: text

   atpg: chain test: 62913 faults detected, 527 of them with the start values split into cases, 236 blocked by macro read data, 1703 shift faults left undetected
   atpg: classes: DT 242198, RE 318, TI 8756, MB 1870, UD 2085, BT 3084, SP 5520, patterns 486
   patterns: OPEN, test coverage 97.18% (target 98%), fault coverage 93.76%, 486 patterns, 25.10 ms at 20 MHz
   atpg: chain test: 60038 faults detected, 555 of them with the start values split into cases, 266 blocked by macro read data, 1853 shift faults left undetected
   atpg: classes: DT 239367, RE 314, TI 8755, MB 1834, UD 2225, BT 3062, SP 5520, patterns 498
   patterns: OPEN, test coverage 97.11% (target 98%), fault coverage 93.66%, 498 patterns, 25.72 ms at 20 MHz

================================== ============ ============ ============ ============
Figure                             Delivered,   Delivered,   Placed,      Placed,
                                   1.4          1.4.1        1.4          1.4.1
================================== ============ ============ ============ ============
Detected                           241,671      242,198      238,812      239,367
Undetected                         2,612        2,085        2,780        2,225
Shift faults not shown             2,186        1,659        2,388        1,833
Test coverage                      96.96%       97.18%       96.89%       97.11%
Fault coverage                     93.56%       93.76%       93.45%       93.66%
================================== ============ ============ ============ ============

The columns of release 1.4 come from that release's generator, built from
its commit, on the same two models. The split faults are 486 scan enables of single cells stuck at 0 and 41
buffers of the scan enable tree. Only the chain test shows them, so the
capture patterns and the STIL do not change: the STIL has the MD5 sum of
release 1.4 (``d970beea...``). The complement pass now shows 572 faults
that the first pass does not, against 60, since most split faults need the
second pass. The target of 98% needs 244,253 detected faults, 2,055 more
than the set detects, where 2,085 are undetected and 886 blocked by a macro
for causes other than a select held at 0. It is still missed.

Proof by simulation. ``make patterns-sim`` draws a third quota, 20 of the
split faults, ahead of the other two. Each of them runs three times, each
time from a start state of its own. With the fault taken out, the run
loads every chain with random bits through the load of pattern 0, with no
compare. It then puts the fault back and runs the test setup, the reset
pulse and the chain tests. Every fault run, of any kind, now counts only a
known mismatch (0 against 1), since an X at a strobe may be either value in
the chip. Before, any mismatch counted. The run on the delivered netlist of
release 1.4 gave the lines below. Every one of the 60 split runs showed 103
to 552 known mismatches, and the other 180 faults showed no unknown among
their mismatches, so the stricter count changes no verdict there.

.. code-block:: text

   draw of 200 detected faults with seed 1: 12 units, 52 cell types, 48 patterns, 166 on input pins and 34 on output pins
   draw by kind: 20 split into cases, 50 blocked in release 1.3, 20 on a test point, 110 other
   fault    1 u_capture_buffer.u_drop_counter.high[0]$_DFFE_PP0P_  SCE     0  sg13g2_sdfrbpq_1         1 split      start 1    480 mismatches    480 known  first pattern 1 load_unload shift 3 scan_out[4] ...
   ...
   patterns-sim-inject: PASS, 240 of 240 fault runs mismatched on their detecting pattern, 48 control runs clean, seed 1, 136 s

``make patterns-sim-fault`` gets two more bad inputs. A tied fault on a
tie cell, which can't change any value, is claimed in a copy of the fault
list as detected by pattern 0 with the start values split into cases, and
the run of it must fail. A drawn fault is made to drive X in place of its
stuck value in a copy of the faulty netlist, and its run, whose mismatches
are then all unknown, must fail too:

.. code-block:: text

   claimed: tie_high_0_cell L_HI 1, a tied fault, as detected by pattern 0 with the start values split into cases
   fault    1 tie_high_0_cell L_HI    1  sg13g2_tiehi             0 split      start 1      0 mismatches      0 known  FAIL, no known mismatch
   patterns-sim-fault: PASS, the tied fault claimed as split into cases gave no known mismatch from a random start state
   fault    1 _42544_ Y       0  sg13g2_nand2_1           3 -               3 mismatches      0 known  FAIL, no known mismatch
   patterns-sim-fault: PASS, a fault that drives X mismatched only with unknowns and was not counted as seen

Not run. The simulation samples three start states of each of 20 split
faults, not every start state. The split rests on the generator's model of
the shift, as every chain-test claim does. The placed netlist's set was not
simulated with the new generator.
