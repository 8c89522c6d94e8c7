..
   ==========================================================================
   test_patterns.rst : stuck-at patterns of the delivered netlist
   ==========================================================================

=====================================================
Run record: stuck-at patterns of the delivered netlist
=====================================================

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
