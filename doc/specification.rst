..
   ==========================================================================
   specification.rst : design specification of acq_engine
   ==========================================================================

=====================================================
SAPELO-ACQ acquisition engine: design specification
=====================================================

1. Description
==============

The ``acq_engine`` block is the FFT acquisition engine of a GNSS receiver for
timing and industrial positioning, built in IHP SG13G2 between the digital
front end and the tracking channels. It finds the code delay and carrier
frequency of a GPS L1 C/A, BeiDou B1I or GLONASS L1 signal in a 4 ms capture
of 2-bit I/Q samples. Its ports, packets, registers and arithmetic are given
in "SAPELO-ACQ acquisition engine: interface", cited below as the interface
specification, and are not repeated here.

Release 2.0 is one layout that runs at either of two grades of the main
clock, 116.736 MHz and 131.072 MHz (section 10). Its function and register
map are those of revision B (section 9).

1.1 Acquisition method
----------------------

The codes of the three signals repeat each millisecond, and a 1 ms block of
2,048 samples holds one whole code period. A circular correlation over the
block then gives the correlation at all 2,048 delays at once, and the engine
computes it in the frequency domain. For each Doppler bin a carrier NCO wipes
the block, a 2,048-point FFT transforms it, the result is multiplied by the
conjugate code spectrum, and an inverse FFT returns the correlation by delay.
The squared magnitudes add into a 32-bit grid of 2,048 delays over one to
four blocks. After the last block of a bin the peak finder records the best
delay and its ratio to the runner-up, and the search reports the best bin.

The engine does not know which signal it searches. The processor loads the
code spectrum of one satellite and chooses the frequency word of each bin,
which holds the whole carrier offset at the sample port. The same hardware
therefore serves the three systems. Samples cross from the front-end clock
through a small FIFO into a store of two captures, one filling while the
other is searched.

1.2 Search and monitor modes
----------------------------

In search mode the engine runs the correlation over the bins and blocks that
the SEARCH command names. The peak search reads a finished grid while the
next bin is transformed, and has until that bin's magnitude phase, more than
13,000 cycles later, to finish. In monitor mode the engine adds the power of
each forward result of unwiped blocks into the grid by frequency bin, and
flags the bins above a programmed multiple of the mean power.

A run takes the READY capture in its first cycle and marks it BUSY. In the
next cycle the control loads the start count of that capture (the sample
count of its first sample) into the register behind word 5 of the search
result. The register is loaded only then, once a run, and holds its value
until the result has been sent. The start count of a BUSY capture can't
change, so a later load would give the same value. No port or macro pin
shows the register, and the testbench can't check this rule.

1.3 Sizing and cycle budget
---------------------------

The size of the datapath is set by the parameter ``NUM_BUTTERFLIES`` of the
top level. Two butterflies are planned and one is accepted. Cells are counted
at the first synthesis, and the parameter is then set to come nearest the
planned cell count of section 6.1.

Each butterfly reads two points a cycle from the FFT banks, and the load
phase wipes four samples a cycle whatever the number of butterflies. Each
phase waits for the last write of the one before it, which costs one
pipeline fill. The fill is counted at the loop limit of section 4.2, and the
budget holds even if the placed loop needs its tenth cycle. The cycles for
one Doppler bin of one block are derived in the table below.

============ ================================== ================= =================
Phase        Work                               Two butterflies   One butterfly
============ ================================== ================= =================
Load         2,048 samples wiped, four a cycle  512 + 10          512 + 10
Forward FFT  11 stages of 1,024 butterflies     11 x (512 + 10)   11 x (1,024 + 10)
Product      2,048 complex products             1,024 + 10        2,048 + 10
Inverse FFT  11 stages of 1,024 butterflies     11 x (512 + 10)   11 x (1,024 + 10)
Magnitude    2,048 squared magnitudes           512 + 10          1,024 + 10
Total                                           13,562            26,362
Budget                                          14,336            27,648
Margin                                          774 (5.4%)        1,286 (4.7%)
============ ================================== ================= =================

The sustained run of the testbench measures 13,565 cycles a bin on the RTL
of release 2.0 (the bench figure ``bench_bin_cycles``), as on every earlier
release. One bin of one block then takes 116.2 us at 116.736 MHz and
103.5 us at 131.072 MHz.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The timing constraints define the four clocks in the table below. The names
are fixed because the sign-off limits refer to them, and the two test modes
share the shift clocks. The functional clocks are those of interface
specification 3.1.

=============== ======== ============== ==================== ==================================
Clock           Port     Modes          Frequency            Registers
=============== ======== ============== ==================== ==================================
clk_acq         clk_acq  func           131.072 MHz          all but the sample input stage
                                        or 116.736 MHz
clk_fe          clk_fe   func           16.384 MHz           sample input stage, FIFO write side
clk_shift_acq   clk_acq  shift, capture 20 MHz               scan chains 0 to 6
clk_shift_fe    clk_fe   shift, capture 20 MHz               scan chain 7
=============== ======== ============== ==================== ==================================

``clk_acq`` has two grades, given in the table below. The chip chooses one,
and the same layout serves both (section 10).

============= ============ =============== ============================================
Grade         Period       Cycles a sample Use
============= ============ =============== ============================================
131.072 MHz   7.629 ns     64              eight times ``clk_fe``; the layout is closed
                                           at this period
116.736 MHz   8.566 ns     57              the main clock of the requirements
============= ============ =============== ============================================

The functional constraints set the ``clk_acq`` period once, from the grade
that a run names (``ACQ_GRADE``, 131.072 by default), and nothing else in
them differs between the grades. The shift and capture modes serve both
grades, and their crossing bound is the shorter ``clk_acq`` period
(section 5.3).

The functional clocks are asynchronous. The only crossings are the sample
FIFO, whose Gray-coded pointers pass through ``sync_2ff`` synchronizers, and
the reset handshake of section 2.2. Each FIFO entry holds a sample and its
32-bit sample count (interface specification 8.2). The count numbers dropped
and lost samples too, and each search result carries the count of its
capture's first sample. The processor thus knows when a capture started,
even after an overrun.

Two shift clocks are defined because each tree has a different insertion
delay and the registers on a port path are timed against the mean arrival of their
own clock. One shift clock on both ports would hold the ``clk_fe`` chain's
port registers to the mean of the much larger ``clk_acq`` tree.

2.2 Resets
----------

Each domain has an active-low reset, asserted asynchronously and
released through a two-flop reset synchronizer (``reset_sync``). The effects
of each reset and the minimum lengths are given in interface specification
3.2.

A reset of either domain must clear both sides of the sample FIFO. A short
``rst_acq_n`` pulse can fall between two ``clk_fe`` edges, and clearing one
side alone would leave the write pointer ahead of a restarted read pointer,
so the next capture would begin with stale samples. Clearing the other side
asynchronously would let its clock see a half-cleared pointer pair. A reset
of ``clk_acq`` therefore sets a request that is synchronized into the
front-end domain and answered by an acknowledge. Both pointers and their
synchronized copies stay clear, and neither side moves, until the front end
has seen the request and the acknowledge has returned. Because the request
outlives the reset, a pulse shorter than a ``clk_fe`` period is not lost.

A reset of ``clk_fe`` reaches the acquisition side of the FIFO through a
reset synchronizer of its own on ``clk_acq``. That side is held clear while
``rst_fe_n`` is low and is released two ``clk_acq`` edges after it rises,
well before the front-end side is released two ``clk_fe`` edges after it.
The first sample after the release is therefore written into an empty FIFO
and stored, as the interface specification 3.2 requires. The sample port
registers and their copy are not reset, so they carry the samples of the
first ``clk_fe`` edges after the release to the count, and the sample of the
first rising edge after the release of ``rst_fe_n`` is taken as sample 0.

2.3 Modes and scan
------------------

The block is timed in the three modes of the table below. The shift and
capture modes together cover one stuck-at pattern.

======== =========== ========= ============= ================================
Mode     test_mode   scan_en   test_bypass   Clocks
======== =========== ========= ============= ================================
func     0           0         0             clk_acq, clk_fe
shift    1           1         1             clk_shift_acq, clk_shift_fe
capture  1           0         1             clk_shift_acq, clk_shift_fe
======== =========== ========= ============= ================================

The design has full scan in eight chains. Chains 0 to 6 hold the ``clk_acq``
registers and chain 7 the ``clk_fe`` registers. No chain mixes domains. The
RTL of release 2.0 has 7,254 registers, 119 fewer than that of release 1.5,
because the clip flag joined it (section 9) and each butterfly's product
stage lost 60 flops (section 4.2). With the 24 observation flops of
section 2.5 they give 7,278 scan flops, 1,010 in each ``clk_acq`` chain
and 208 in chain 7. Release 1.5 had 7,398, 1,026 to 1,028 in each
``clk_acq`` chain. Clock gates are ``sg13g2_slgcp_1`` cells behind the
``clock_gate`` wrapper, with their test enable on ``scan_en``. In test mode
the reset synchronizers are bypassed, which gives the tester direct control
of the resets. The macros are outside the chains and are tested by BIST
(section 3.4).

The capture mode times the capture cycle of a pattern at the tester's
20 MHz with the read-data bypass on. Its port delays are half the period,
and the resets and the sample FIFO crossings are bounded as in the shift
mode. It is the only mode that times the bypass paths (section 5.4).

2.4 Production test
-------------------

The logic is tested by a stuck-at pattern set applied through the chains,
and the macros by the memory BIST of section 3.4. The pattern set is
generated from the delivered netlist with the SRAMs as black boxes, in the
test setup of the integration notes (section 8.3), with ``test_bypass`` at
1 in shift and capture. Its targets are given in the table below with the
figures of release 1.3, which had no test points.

=================== ==================== ====================== ====================== ====================== ======================
Figure              Target               Release 1.3            Release 1.4            Release 1.4.1          Release 1.5, rev. B
=================== ==================== ====================== ====================== ====================== ======================
Test coverage       at least 98%         96.16%                 96.96%                 97.18%                 97.18%
Fault coverage      reported             92.70%                 93.56%                 93.76%                 93.76%
Patterns            reported             512, 26.3 ms at 20 MHz 486,                   486, the same set      509,
                                                                25.10 ms at 20 MHz                            26.29 ms at 20 MHz
=================== ==================== ====================== ====================== ====================== ======================

The pattern set of release 2.0 is generated again from its own netlist. In
the record run of release 2.0 it reaches 97.18% test coverage and 93.81%
fault coverage with 491 patterns, 24.92 ms at 20 MHz
(``runs/grade_2_0.rst``).

Test coverage counts the detected faults over all collapsed faults less the
redundant, tied and spare-cell ones, and fault coverage over all faults
less the spare-cell ones. Faults that a macro blocks count against both.
The target must be met by the patterns alone. Three kinds of fault on the
bypass of section 2.5 can't be shown by patterns that treat the arrays as
unknown. The two faults of each mux input from an array and each select
stuck at 1 change what is read only while the select is 0, when the good
circuit reads the unknown array. The memory BIST shows them, since it reads
the arrays through the same muxes with the select at 0 and a select stuck
at 1 makes it read write data. They form the class BT, reported beside the
coverage and not counted as detected. A select stuck at 0 leaves the array
in place, which the patterns can't see and the BIST, which holds the select
at 0 itself, does not change. Those faults are classed as blocked by a
macro. The spare cells of section 6.5 have no function until a metal change
uses them, so their faults form the class SP and are left out of both
figures.

Release 1.3 reached 96.16% because the macros blocked 6,108 faults and the
chain test could not show 2,701 faults of the shift path. The test points
recover most of the blocked faults and add about 9,400 of their own, of
which about 3,400 fall in the class BT and about 960 are selects stuck at
0. Those two groups alone are 1.8% of the testable faults, so 98% needs
all but about 0.2% of the rest, the shift-path faults included. The bound
of 97.7% that the plan of the revision gave counted the selects stuck at 1
as detected and the BIST-side address cones as observed, and both were
found wrong in its review (design review P6 and P7).

The chain test loads and unloads a second word, the complement of the
first, with the bypass on, so that a cell whose data input follows the
scan state sees both values. The generator estimates the shift-path faults
that this pass adds and keeps the pass only where it gains. A pulse of both
resets ahead of the first load makes the flip-flops with a reset known
before the chain test. On the delivered netlist of release 1.4 the
complement pass gained 60 shift-path faults and 2,186 were left
(``runs/test_patterns.rst``). The coverage is first
measured on the placed netlist, where CI runs the generator, and reached
96.89% there.

Release 1.4.1 changes the generator alone. Where a broken cell takes an
unknown value while shifting, because cells after it in its chain start
unknown, the generator splits that value into the cases 0 and 1, up to 64
cases, and counts the fault as detected only where every case unloads a
known difference. That shows 527 more shift-path faults on the same
netlist and the same patterns, 1,659 are left, and the coverage is 97.18%
on the delivered netlist and 97.11% on the placed one. The target is
missed, and the miss stands as an open item with its cause
(``runs/revision_1_4.rst``, ``runs/test_patterns.rst`` section 6.10).

2.5 Test points
---------------

The test points are inserted into the synthesized netlist by the layout
flow's test stage, right after the scan flops are swapped in, so they are
not part of the RTL. They are controlled by the input ``test_bypass``
and consist of a read-data bypass at each macro and an observation flop at
each macro port.

Each macro data output bit that any logic reads gets a 2-to-1 mux
(``sg13g2_mux2_1``). Its other input is the macro's functional write data
bit of the same index, ``A_DIN`` on a single-port macro and ``B_DIN`` on a
two-port macro, for the outputs of both ports. Every reader of the bit, the
read register at the macro's pins and the BIST comparator alike, reads the
mux output. One select gate a macro (``test_point_<role>_select``, a
``sg13g2_nor2b_1``) drives all its muxes with ``test_bypass`` AND NOT
``u_mbist.hold``. That register is the BIST run flag. It rises at the start
of the BIST hold phase, four guard cycles before ``BIST_EN``, and falls in
the release phase after the disable guard, so a BIST run reads the arrays
whatever the pin holds. With the select at 1 a capture loads each read
register from the write data, which the patterns control, where a black-box
macro would leave both the write data and the read register unknown.

Each macro port gets one scan flop (``sg13g2_sdfrbpq_1``) on a balanced
tree of XOR2 cells over the port's distinct address and enable signals,
functional (``ADDR``, ``MEN``, ``WEN``, ``REN``) and BIST (``BIST_ADDR``,
``BIST_EN``, ``BIST_MEN``, ``BIST_WEN``, ``BIST_REN``), and its BIST write
data, tied inputs left out. Much of the logic behind these pins is read by
the macros alone. The flop is clocked from the port's clock, reset with the
``clk_acq`` domain and joins a ``clk_acq`` chain. It has no functional
load.

The cells of the test points are derived in the table below, with the
kit's cell areas. A port with n distinct signals needs n - 1 XOR2 cells. A
512-word single-port macro has 26 (12 functional, nine BIST address bits,
four BIST enables and the broadcast BIST data bit), the twiddle macros 24,
and each port of a two-port macro 24, since its read port shares one net
for ``MEN`` and ``REN`` and ties ``WEN``, and its write port shares one for
``MEN`` and ``WEN`` and ties ``REN``.

================== ============================================== ======= ============
Cells              Derivation                                     Count   Area (um2)
================== ============================================== ======= ============
Bypass muxes       capture 4 x 32, twiddle 2 x 32, code spectrum  832     15,096
                   2 x 64, FFT 4 x (32 + 32), grid 4 x (32 + 32)
Select gates       one a macro                                    16      145
Observation flops  8 single-port x 1, 8 two-port x 2              24      1,524
XOR2 cells         capture and code spectrum 6 x 25, twiddle      564     8,189
                   2 x 23, FFT and grid 16 x 23
Total                                                             1,436   24,954
================== ============================================== ======= ============

Every macro data output already ends at a register or a comparator, so the
bypass opens no combinational loop. The mux sits on the functional read
path, where it costs 0.413 ns with the inverter pairs that repair placed
beside it in release 1.4 (section 5.1). Sign-off
compares the netlist with the RTL in the functional mode with
``test_bypass`` held at 0, and the netlist simulations of the testbench
hold it at 0 too.

3. Memories
===========

3.1 Macros
----------

The sixteen macros are taken from the kit, each behind a wrapper named after its
shape (``sram_2p_512x32`` and so on). They are listed in the table below.

=============== ================================= =============== ================================ ===============
Instances       Kit macro                         Size (um)       Contents                         Ports used
=============== ================================= =============== ================================ ===============
CAP0 to CAP3    RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34 two captures, 8 samples a word   one
FFT0 to FFT3    RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77 2,048 points of 16-bit I and Q   A read, B write
TW0, TW1        RM_IHPSG13_1P_256x32_c2_bm_bist   416.64 x 118.78 twiddle table, one per butterfly one
CS0, CS1        RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x 191.34 conjugate code spectrum          one
GRID0 to GRID3  RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77 2,048 grid values of 32 bits     A read, B write
=============== ================================= =============== ================================ ===============

3.2 Macro timing and use
------------------------

Three properties of these macros shape the design.

* The read access at the slow corner is 6.4 to 6.9 ns for the 512-word
  macros (about 5.4 ns for the twiddle macros). Each data output is
  registered by flip-flops at the macro's pins with no logic in between but
  the bypass mux of section 2.5, and the macro clocks are taken early by
  useful skew (section 5.1).
* The inputs have a negative setup and a hold of up to about 1.05 ns at the
  slow corner at realistic slews, which leaves about 5 ns of spare setup at
  8.566 ns and about 4 ns at 7.629 ns.
* A two-port macro has no conflict handling. A read and a write of one
  address in one cycle must not be scheduled (section 4.4).

The ``*_DLY`` pins are tied to 1. No access is allowed in the cycle before or
after a change of ``*_BIST_EN``, and the memory enables are held low for two
cycles around each change. Each ``*_BIST_CLK`` pin is on the clock net of its
port's ``*_CLK`` pin, so that the Liberty read arcs also cover BIST reads.

A port is read only where the data is used. Its read enable is high only
in a cycle in which its memory enable is high and its write enable is low,
on the functional pins and on the BIST pins alike. A macro with the read
enable high during a write returns the written word (write-through), which
the design never uses. A ``*_BIST_MEN`` pin is high only while the port's
``*_BIST_EN`` is high.

3.3 Twiddle table
-----------------

A 2,048-point transform needs the twiddles for k = 0 to 1,023, and the closed
first octant holds 257 angles (k = 0 to 256). Each table therefore holds
k = 1 to 256 in its 256 words, the 45 degree entry included. At k = 0 the
twiddle is exactly 1, which has no 16-bit code, and the multiplier is
bypassed. The octant logic maps the other values of k onto the table with swaps
and sign changes, as interface specification 10.3 gives. Each butterfly
reads a separate copy in each cycle of a transform stage.

3.4 Memory BIST
---------------

Memory BIST runs March C- on all sixteen macros through their BIST ports
(interface specification 11). A central sequencer broadcasts the address,
the data pattern and the operation, and a comparator at each macro port
returns one fail bit. The requests refused around BIST are listed in
interface specification 9.

The sequencer runs the six elements of the table below over addresses 0 to
511, first on port A of every macro and then on port B of the two-port
macros, with one operation a cycle.

======= ========== ===========
Element Order      Operations
======= ========== ===========
0       ascending  w0
1       ascending  r0, w1
2       ascending  r1, w0
3       descending r0, w1
4       descending r1, w0
5       ascending  r0
======= ========== ===========

Between a rise and the next fall of its ``*_BIST_EN`` pin, each port takes
exactly these operations over its own words and no other BIST access. A
write drives every ``*_BIST_DIN`` bit to the value written. A port of W
words thus sees 5W writes and 5W reads (2,560 each for the 512-word ports).
The twiddle macros have 256 words and take only the operations at
addresses 0 to 255, in the same order. Their address pins carry the low
eight address bits, so an access at addresses 256 to 511 would alias a
word that the element has already tested, and its data would not be
compared.

The comparators read each macro through its bypass muxes (section 2.5),
whose select the run flag holds at 0 for the whole run. A run therefore
tests the mux inputs from the arrays along with the arrays, and gives the
same fail map with ``test_bypass`` at 0 or 1. The run flag rises at the
start of the hold phase and falls in the release phase, so the select
changes only while no macro is read.

4. Units and pipeline
=====================

4.1 Units
---------

The RTL has one module per file. The units are listed in the table below,
hardest first, followed by the datapath level and the wrappers.

===================== ==========================================================
Module                Function
===================== ==========================================================
fft_sequencer         phase and stage schedule, in-place addresses, bank map
butterfly             four 16x16 multipliers shared by butterfly, product and
                      two squared magnitudes, with pre-adder and post-adder
bank_crossbar         read and write crossbars between FFT banks and butterflies
twiddle_table         octant mapping of the eighth-wave table
grid_accumulator      read-add-write of four grid values a cycle
carrier_nco           32-bit phase accumulator and wipe of four samples a cycle
capture_buffer        sample packing, the two captures, dropped-sample count
code_spectrum         load by packet and read for the product
peak_finder           best delay, runner-up outside the exclusion window, ratio
interference_monitor  mean of the power spectrum and flags above a multiple
packet_rx, packet_tx  framing, error answers and response order
control               registers, search sequencer, result words
mbist                 March sequencer, with ``mbist_compare`` at each port
sample_fifo           clock crossing of samples and counts, reset handshake
search_core           transform, correlation and grid datapath
wrappers              ``sram_*``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``
===================== ==========================================================

4.2 Butterfly loop
------------------

A decimation-in-frequency butterfly subtracts before it multiplies, and a
decimation-in-time butterfly multiplies before it adds. The butterfly has a
pre-adder, which forms and halves a + b and a - b so that the multiplier
operands stay at 16 bits, and a post-adder with rounding and saturation for
the inverse. Each adder is bypassed in the phases that do not use it.

The in-place stage schedule limits the loop to 10 cycles from read to write.
The plan placed it at 9. The RTL takes the full 10, with the stages in the
table below, because the multiply is split into partial products, their
combination, and a cycle of shift and saturation to fit the slow-corner
period. A stage still takes 512 + 10 cycles, as the cycle budget assumes.

======= ==================================================================
Cycle   Stage
======= ==================================================================
0       address and enables registered at the bank's pins, read
1       macro access, data captured at the bank's pins
2       read crossbar and transport to the butterfly
3       pre-add and halving (forward transform), operand select
4       partial products, by upper and lower byte of the right operand
5       both products of each component and the rounding term in one
        carry-save tree and one 34-bit carry-propagate add
6       Q1.15 shift, saturation and output muxes
7       post-add with rounding and scaling (inverse transform)
8       write crossbar and transport to the bank
9       data and address registered at the bank's pins, write
======= ==================================================================

The right operand of the multipliers is the twiddle, the code spectrum or
the data itself, by phase. In cycle 5 a subtracted product (the second
product of the real part, except in the magnitude phase) enters the tree
inverted in both its byte parts, and the constant 257 makes up the two's
complement of both. Each component is registered there as one 34-bit sum
(``combined_real_q``, ``combined_imag_q``), where release 1.5 registered
the four 32-bit products and combined them in cycle 6. The combine was the
worst setup class of release 1.5 (``product_q`` to ``rotated_q``) and would
fail at 7.629 ns (design review, R19). The change keeps the loop at 10
cycles and takes 60 flops from each butterfly.

4.3 Grid loop
-------------

The read-add-write of the grid is limited to 6 cycles and is planned at 4
(address registered at the pins, access and capture, saturating add, write).
The first block of a bin writes the power without reading.

4.4 Bank map and bit order
--------------------------

The bank of a point is a fixed linear function of its 11 address bits over
GF(2). In each stage the two points of a butterfly differ in one address
bit, and the sequencer pairs the two butterflies of a cycle on a second bit
that the bank function maps to another nonzero value. The four points then
fall in four banks. In the load and magnitude phases the four points of a
cycle are consecutive and also fall in four banks. Writes repeat the pattern
nine cycles later on port B, and four reads and four writes a cycle meet no
bank conflict. Each address is read once and written once in a stage, and a
stage starts after the last write of the one before. No read and write of
one address can therefore meet in a cycle.

The grid banks are interleaved on the two low bits of the index, and the
magnitude phase writes four consecutive indexes a cycle. In monitor mode it
reads the forward results in bin order, at bit-reversed addresses, whose four
points differ in the two high address bits and also fall in four FFT banks.

The forward transform is a decimation in frequency, which leaves the spectrum
in bit-reversed order. The inverse is a decimation in time, which takes
bit-reversed input and leaves the delays in natural order. The code spectrum
is therefore stored bit-reversed (interface specification 5.3), the product
runs in memory order, and no reordering pass is needed.

5. Timing budgets
=================

5.1 SRAM read path
------------------

The tightest budget is the read path from a macro's clock pin to the
flip-flop at its data pin. Its slack at the slow corner, before clock skew,
is derived in the table below for both grades. The bypass mux is charged at
its cost measured in release 1.4, the mux and the inverter pairs that
repair placed beside it.

============================================ ============ ============
Item                                         8.566 ns     7.629 ns
============================================ ============ ============
clk_acq period                               8.566        7.629
read access, worst slew and load             - 6.900      - 6.900
late derate of 5% on the access              - 0.345      - 0.345
setup uncertainty                            - 0.250      - 0.250
setup of the scan flip-flop at the pin       - 0.300      - 0.300
bypass mux with its repair                   - 0.413      - 0.413
slack before clock skew                      0.358        - 0.579
============================================ ============ ============

The macro clocks are therefore taken early by useful skew, and at 7.629 ns
the read path closes only through that lead. The macro clocks must lead
the registers' mean arrival by at least 0.75 ns at the slow corner, which
leaves about 0.17 ns for the skew among the read registers and the derate
of the two clock paths. The lead is given by the SRAM tree of its own,
tapped from the second buffer of the ``clk_acq`` trunk (section 8). In the
record run of release 2.0 the macro clocks lead by 0.93 to 0.96 ns at the
slow corner after the clock stage, and by 0.96 to 1.02 ns after routing
and after the IR ECO, whose clock cell moves could otherwise shrink the
lead. The release 1.4 tree led by 0.76 ns. On the layout after the IR ECO
the read path has +1.230 ns of slack at 116.736 MHz and +0.293 ns at
131.072 MHz, where the review had estimated about +0.15 ns. The read paths
are the worst setup paths of the faster grade (``runs/grade_2_0.rst``).

Until the tree is built, the flow gives the macro clock pins a latency of
-0.75 ns, the planned lead, so that placement and its repair do not spend
area on read paths that the tree will close. ``make macro-offset`` fails
when the lead in any of the stage clock reports after the clock stage, the
final stage and the IR ECO is below 0.75 ns. ``make read-paths`` times the
read paths at the slow corner on the extracted parasitics of each sign-off
run at its grade.

The same skew shortens the hold requirement of the macro inputs and is paid
for from their spare setup (section 3.2). Its effect at the fast corner is
timed by sign-off, not assumed. The routed design of release 1.3, without
the bypass mux, had 1.138 ns of setup slack at the slow corner and 1.500 ns
on the read path itself. That of release 1.4 had 0.888 ns, and 1.087 ns on
the read path, on the layout after the IR ECO at 8.566 ns.

5.2 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers. The time
left inside the block after the outside delay and the setup uncertainty is
given in the table below. The outside delays are the same at both grades.

========================= ========== ============== ============= =============
Ports                     Clock      Outside delay  Left inside,  Left inside,
                                                    8.566 ns      7.629 ns
========================= ========== ============== ============= =============
cmd_* and rsp_*, inputs   clk_acq    3.7 ns         4.6 ns        3.7 ns
cmd_* and rsp_*, outputs  clk_acq    3.7 ns         4.6 ns        3.7 ns
fe_i, fe_q, fe_valid      clk_fe     30 ns          30.8 ns       30.8 ns
test ports and resets     own clock  half period    half period   half period
========================= ========== ============== ============= =============

Link inputs go straight into flip-flops near the west edge, and link outputs
come straight from flip-flops. The inside part of a port path is thus a
flip-flop, a buffer and a short wire, which fits in the 3.7 ns left at the
faster grade. Half the ``clk_acq`` period is 4.283 ns at 116.736 MHz and
3.815 ns at 131.072 MHz. Sign-off times the port paths at both grades.

5.3 Clock crossing and resets
-----------------------------

Each path between the two functional clocks is held to a maximum delay of
one ``clk_acq`` period of the grade, 8.566 ns or 7.629 ns, with clock
latency ignored and no hold check. The bits of a Gray pointer then arrive
less than a cycle apart, and a FIFO entry settles before the pointer that
announces it. Clock groups and false paths are not used there, since
either would remove this bound. The shift and capture modes, which both
grades share, keep the bound of the shorter period, 7.629 ns, between the
two shift clocks.

Each reset input is bounded to one period of its own clock, 8.566 ns or
7.629 ns for ``rst_acq_n`` and 61.035 ns for ``rst_fe_n``, half of it
taken outside the block. Its removal check is dropped because the release
passes through a synchronizer. In the test modes the bound is one shift
period.

5.4 Bypass paths
----------------

With the bypass on, a path runs in one cycle from each write data register
at a macro's pins through the bypass mux to a read register at the same
macro. It exists only with ``test_bypass`` at 1, so the functional mode
does not time it, and in the shift mode the read registers take their scan
input. The capture mode times it at 20 MHz. Setup is then easy, and hold is
the risk, because the path is short and the worst hold slack of release 1.3
at the fast corner was 0.037 ns.

The layout flow repairs in the functional mode alone. Its repair therefore
also reads ``constraints/repair_bypass.sdc``, which lifts the case analysis
on ``test_bypass`` so that the bypass paths are repaired for hold at the
functional clock. The capture mode's clock trees and hold uncertainty are
those of ``clk_acq``, so a path that holds there holds in capture too. The
file makes false paths of ``test_bypass`` itself and of the select gates'
outputs, because neither changes while a macro is read. Sign-off does not
read it.

The hold delay of a bypass path must go on the bypass input of its mux.
After the mux it would also delay the functional read path, which at
7.629 ns closes only through the early macro clock (section 5.1). The flow's
hold repair therefore holds the nets from each bypass mux to its read
register while it runs (design review, R18). The capture mode's worst slack
is given in the table below.

========= ======== ================== ================== ========================
Release   Corner   Setup slack (ns)   Hold slack (ns)    Bypass paths, hold (ns)
========= ======== ================== ================== ========================
1.4       slow     6.744              0.202              0.527
1.4       fast     7.918              0.075              0.181
2.0       slow     5.937              0.270              not measured
2.0       fast     7.020              0.071              0.193
========= ======== ================== ================== ========================

The figures are those of the layout after the IR ECO, for release 2.0 from
the sign-off run ``acq_engine_fast`` of its record run and ``make
read-paths`` on its parasitics. The worst hold path of the capture mode is
a functional path, and the bypass paths, timed on sign-off's parasitics by
``checks/read_path.tcl``, hold with more margin. The setup slack of the
capture mode fell in release 2.0 because both test modes bound the
crossings to the shorter ``clk_acq`` period of 7.629 ns (section 5.3).

6. Floorplan
============

6.1 Outline and core
--------------------

The outline is a rectangle four times as long as it is tall, set by the
front end to the south and the tracking channels to the north. It starts at
52% utilization, counting macros and cells against the core area, and is
fixed at RTL freeze from the measured synthesized area. The planned core is
derived in the table below, with the figures measured on the fixed outline.

============================================= ======================================
Item                                          Value
============================================= ======================================
Macro area, 16 macros                         1.923 mm2
Cell area, 31,000 cells at about 16 um2       about 0.50 mm2
Macro and cell area                           about 2.42 mm2
Core area at 52% utilization                  about 4.66 mm2
Core at four to one                           4,320 x 1,080 um
Height of the two macro rows                  440 um
Band between the rows                         640 um
Synthesized cells, measured                   40,639 cells, 7,373 registers
Die, fixed                                    4,500.00 x 1,126.44 um (3.995 to 1,
                                              5.069 mm2)
Core, fixed                                   4,479.84 x 1,103.76 um (292 rows)
Utilization at the floorplan, measured        52.2%
Utilization placed, measured                  55.5%
============================================= ======================================

The design came out larger than the estimate of 31,000 cells, so the core
was sized from the synthesized area at 52% rather than from the estimate.
The die is 4,500 um wide so that each tenth of it falls on a TopMetal1
strap (section 7.1), and 292 rows tall, which makes it 3.995 times as long
as tall. The floorplan check (``make check-floorplan``) fails on a die
aspect outside 3.96 to 4.04 or a die over 5,091,000 um2.

Placement, the clock trees and repair add cells to the synthesized netlist.
The placed and routed cells of release 1.3 are given by class in the table
below, from the final report of the flow (``9_final_cells.rpt``) at commit
``0d635c0``. Fill cells are not counted.

======================= ========= ============ ===============================================
Class                   Cells     Area (um2)   Source
======================= ========= ============ ===============================================
Logic                   30,879    293,349      synthesis, resized by repair
Registers               7,373     468,774      synthesis, swapped to scan flip-flops
Clock gates             13        401          RTL wrappers
Tie cells               1,084     7,867        one for up to 8 constant inputs within 50 um
Clock trunk             6         142          trunk from the clk_acq pin
Clock trees             1,614     26,989       register trees and the SRAM tree
Scan enable tree        1,058     10,491       five levels of fanout 8
Reset trees             239       2,388        rst_acq_n and rst_fe_n after the synchronizers
Port buffers            97        860          one at each switching input
Hold buffers            409       3,638        hold repair at 0.03 ns
Repair buffers          5,396     39,236       slew, load and setup repair
Antenna diodes          1         5            antenna repair
Macros                  16        1,923,263    SRAMs
Total                   48,185    2,777,402
======================= ========= ============ ===============================================

Release 1.4 keeps the outline, the macro places and the grid, and adds the
cells derived in the table below. The counts leave out the 16 macros, and
the areas of the two releases include them.

============================================= ============ =============== =====================
Item                                          Cells        Area (um2)      Measured cells
============================================= ============ =============== =====================
Placed and routed, release 1.3                48,169       2,777,402       48,169
Test points (section 2.5)                     1,436        24,954          1,434
Spare cells with their tie cells (6.5)        1,104        17,402          1,104
Added in all, with repair and hold buffers    about 2,800  about 44,000    2,912
Placed and routed, release 1.4                about 51,000 about 2,821,000 51,081
============================================= ============ =============== =====================

Repair places about 300 more buffers than in release 1.3, mostly on the
select nets, which fan out to 32 or 64 muxes each. The added area raises
the utilization of the core of 4,944,709 um2 from 56.2% to about 57%
(57.1% measured), and the count stays within the ceiling
of 62,000 placed cells.

Release 2.0 is a new layout with the outline, macro places, grid, test
points and spare cells of release 1.4. In its record run synthesis gave
40,535 cells, and the final stage holds 51,282 cells besides the 16
macros, 2,822,964 um2 with them, at a utilization of 57.1%
(``runs/grade_2_0.rst``).

6.2 Macro rows and band
-----------------------

The twelve datapath macros stand in two rows along the long edges, pins
facing the central band. The kit's macros have their pins on the south edge,
so the north row is placed as drawn and the south row mirrored. Each row
holds 3,943 um of macros, which leaves about 377 um for gaps and the east
end. The capture buffer stands in the band at the west end as a back-to-back
pair of pairs, CAP0 and CAP1 facing north and CAP2 and CAP3 facing south.
The planned placement is given in the table below, with x measured from the
west edge of the core.

=============== ================== ================================================ ==================
x (um)          North row          Band                                             South row
=============== ================== ================================================ ==================
0 to 850        CS0                command and response logic, control, BIST        CS1
                                   sequencer, CAP0 to CAP3, sample FIFO
850 to 2,700    FFT0, TW0, FFT1    NCO, crossbars, sequencer, butterfly 0 in the    FFT2, TW1, FFT3
                                   north half, butterfly 1 in the south half
2,700 to 4,320  GRID0, GRID1       grid accumulators, peak finder, monitor          GRID2, GRID3
=============== ================== ================================================ ==================

6.3 Edges and layers
--------------------

The sample port and its clock and reset (seven pins) are on the south edge,
in a gap left in the south row between CS1 and FFT2, beside the sample FIFO.
The packet links, the main clock and reset, and the test ports (94 pins) are
on the west edge within the height of the band, a pitch of about 6.8 um.
``test_bypass``, added in release 1.4, stands with ``test_mode``,
``scan_en``, ``bist_*``, the command link, ``clk_acq`` and ``rst_acq_n`` in
the channel north of the capture buffer.

The use of the layers is given in the table below.

=========== ============ ==================================================
Layer       Direction    Use
=========== ============ ==================================================
Metal1      horizontal   signals, cell supply rails
Metal2      vertical     signals
Metal3      horizontal   signals
Metal4      vertical     signals
Metal5      horizontal   signals, power straps
TopMetal1   vertical     power straps and supply taps
TopMetal2                left empty for the chip
=========== ============ ==================================================

The macros block Metal1 to Metal4, which hold the only vertical signal layers.
No signal can therefore cross a macro row from north to south, which is why
the west-edge pins lie within the band and the sample port needs a gap.

6.4 Congestion risk
-------------------

The channels above and below the capture cluster, about 120 um each, carry
the pins of the cluster and the traffic between the west edge and the rest of
the band. They are the first congestion risk. If global routing overflows
there, the cluster moves to the east end of the band.

6.5 Spare cells
---------------

Spare cells are placed at the end of global placement, after the chains
are stitched, for later changes in the metal layers alone. A cluster holds
one each of an inverter, two-input NAND, NOR, AND, OR and XOR gates, a
2-to-1 mux, an AOI21, an OAI21 and a buffer, and two scan flops with reset
(``sg13g2_sdfrbpq_1``), 12 cells, with four tie-low cells of its own. The
clusters stand in 22 columns along the band, from one to five a column in
the free stretches of the rows, 20 um clear of the macros, so that every
standard cell lies within 150 um of one, as derived in the table below.

================================================ ==============================
Item                                             Value
================================================ ==============================
Band between the macro rows                      about 4,480 x 640 um
Column pitch                                     205 um (settings), 203.6 um
Clusters along the band, and across it           22, and 1 to 5
Clusters                                         69
Farthest cell from a cluster                     under 150 um (148.1 um placed)
Spare cells                                      828, 1.6% of the placed cells
Their tie cells                                  276
================================================ ==============================

Every spare input is tied low through the kit's tie cells, and every
output is left open. The gates are fixed in place. The flops are left free,
because a fixed flop stops the clock tree builder, and no spare flop is on
a scan chain or a clock tree. The instance names start with ``spare_``.
The spare cells have no function, so their faults are left out of the
coverage (section 2.4). ``make views`` lists them in a view of their own
for the metal-only change, whose use is given in the integration notes
(section 9.7). Revision B took 13 of them into use in the release 1.5
layout (section 9). In release 2.0 the flag is part of the RTL, so all 828
spare cells are free again.

7. Power grid and IR drop
=========================

7.1 Grid
--------

The grid uses the layers and straps in the table below. The stock grid of the
platform is not used, because it takes TopMetal2.

=========== ============ ========= ================ ================================================
Layer       Direction    Width     Pitch per net    Connection
=========== ============ ========= ================ ================================================
Metal1      horizontal   0.44 um   cell row         cell supply pins, TopMetal1 by via stacks of
                                                    four cuts across
Metal5      horizontal   2 um      52.92 um         straps across the band, TopMetal1 above
Metal5      horizontal   5 um      50 um            straps over the macro rows, macro supply
                                                    stripes on Metal4 below
TopMetal1   vertical     10 um     100 um           Metal1 rails, Metal5 straps, supply taps
=========== ============ ========= ================ ================================================

A band strap of 2 um takes 6 of the 126 Metal5 tracks in each 52.92 um, so
the crossbar keeps about nine tenths of that layer. The band straps repeat
every 14 rows and sit in the middle of a row, clear of the rails.

The block is fed at five taps per rail on TopMetal1, on the long centerline
of the die at y = 563.22 um. The VDD straps are placed so that one stands at
each of 1/10, 3/10, 1/2, 7/10 and 9/10 of the die width of 4,500 um, and each
VSS tap is on the VSS strap half a pitch east of a VDD tap. The taps are
given in the table below, 900 um apart on each rail. They are the only
sources given to the IR analysis.

====== ============================================================
Rail   Tap x (um)
====== ============================================================
VDD    450, 1,350, 2,250, 3,150, 4,050
VSS    500, 1,400, 2,300, 3,200, 4,100
====== ============================================================

7.2 Load and limits
-------------------

The power virus is expected near 80 mW at 116.736 MHz (about 65 mA, or
13 mA a tap per rail), since the four FFT banks alone take about 310 pJ a
cycle. Power rises about in proportion to the clock, so at 131.072 MHz it is
expected near 91 mW (about 76 mA). Static drop is linear in the load, and
the per-rail limits at 1.25 times the virus power scale to the virus power
itself as the table below shows. They apply at each grade to that grade's
own virus power, so the 131.072 MHz grade is the one that binds.

=================================== ==================== ====================
Limit                               At 1.25 x virus      At virus power
=================================== ==================== ====================
Static drop, anywhere               2% (24 mV)           1.6% (19.2 mV)
Drop at clock buffers and gates     1.5% (18 mV)         1.2% (14.4 mV)
=================================== ==================== ====================

In release 1.0, sign-off's drop analysis of the routed layout on the virus
run, with the taps above as the only sources, gave 80.6 mW and a worst static
drop of 7.30 mV on VDD and 7.61 mV on VSS (0.63%), about 40% of the limit at
the virus power, and after the ECO of section 7.3 5.22 mV and 5.78 mV (0.48%)
at 80.9 mW (``runs/signoff_6.rst``). The wide Metal5 straps over the macro
rows and the TopMetal1 mesh carry most of the current, so the narrow band
straps cost little drop. Before the ECO the drop is highest at about x = 1,800
to 1,950 um, midway between the taps at 1,350 and 2,250 um, on VDD at y = 310
um beside the south row's FFT banks and on VSS at y = 957 um beside the north
row's, where the banks meet the butterflies. There any added Metal5 strap
takes a track from the crossbar.

The test points and spare cells of release 1.4 are estimated to add under
1% to the virus power, since the bypass muxes switch with the read data and
the spare cells not at all. The routed layout of release 1.4 gave
81.07 mW and, after the ECO, a worst static drop of
5.46 mV on VDD and 5.75 mV on VSS, and
5.75 mV at a clock cell. The revision B layout of release 1.5 kept these
drops at 81.08 mW.

For release 2.0 the plan expected about 91 mW at 131.072 MHz and a drop
near 6.5 mV after the ECO. In the record run of release 2.0 the virus run
at 131.072 MHz drew 83.86 mW, with a worst static drop of 5.33 mV on VDD
and 5.86 mV on VSS (0.49%) and 5.85 mV at a clock cell after the ECO
(sign-off run ``acq_engine_fast``). At 116.736 MHz the same layout drew
82.45 mW, with 5.24 mV on VDD, 5.78 mV on VSS and 5.77 mV at a clock cell
(``acq_engine_eco``). The power thus rose 2% with the clock, not 12%, and
the cause has not been traced (``runs/grade_2_0.rst``).
Scaled by the clock ratio of 1.12, the drop would still be about 6.6 mV,
within the block's own shares of the limits in the integration notes
(section 4.2).

That virus was paced by its captures. Each search held four bins and then
waited about 11,300 cycles at 131.072 MHz for the next capture, so only
82% of its window at 116.736 MHz and 74% at 131.072 MHz was spent in a run.
The virus of section 7.3 now runs at full duty. On the release 2.0 layout
after the ECO it draws 101.67 mW at 116.736 MHz and 114.14 mW at 131.072
MHz, with a worst static drop of 7.17 and 8.05 mV and 7.16 and 8.04 mV at
a clock cell, and the power follows the clock in every component
(``runs/virus_full_duty.rst``). Sign-off's power analysis takes the SRAM
enables of a port as independent and so charges each read and write at the
product of two duties. Counted under the pin rules of section 3.2, the
macros draw 8.38 mW more at 131.072 MHz, 122.52 mW in all. At that load
the grid's current solve puts the rail and the band straps beside the
central taps over their limits (section 7.4).

7.3 Virus run and ECO
---------------------

The virus is a testbench run that repeats search passes on full-scale random
samples while the next capture fills, and accesses each macro in each cycle
that it can. Each steady search holds five bins, which outlast the fill of
the next capture at either grade, and the samples of that capture start as
the search before releases its buffer, so the engine is in a run in every
cycle of the power window. The window holds three such searches after a
priming one, and the run prints the share of it spent in a run as
``virus_busy_pct`` (99.97% at both grades). Its switching activity gives the power map for the static IR
analysis of the routed design. Hot spots are cleared as an ECO on the routed
database, by added straps and vias and by spreading clock buffers. The frozen
RTL and scripts stay unchanged, the ECO has a separate sign-off run under the
same limits, and setup and hold must still close after it.

The ECO stage (``make eco``, scripts in ``eco/``) starts from the routed
database of the final stage and the per-pin voltages of sign-off's drop
analysis on the virus run. Its hot spots are the 10 um tiles of each rail
whose drop is above 80% of that rail's worst, and the clock buffers,
inverters and gates in them. The tiles are grouped into regions along the
block, and in each region the stage:

* adds TopMetal1 straps of both nets between the existing ones, over the
  region and one and a half pitches of a net beyond it, so that they reach
  the straps that carry the nearest taps;
* adds Metal5 straps in the band rows only where the global route leaves
  the tracks free in every gcell along the row, up to 30% of the band's
  Metal5 tracks, each row going to the net with less new strap so far;
* adds via stacks from the Metal1 rails to TopMetal1, three columns where a
  rail crosses a strap, where the frozen grid has one;
* moves each clock cell of a hot tile to the tile of least drop within
  25 um, one cell a tile, and legalizes the cells.

Wires within spacing of an added shape and the nets of moved cells lose
their routing and are routed again incrementally, with antenna diodes where
the new routes need them. The stage then extracts each corner again, repairs
setup and hold if needed, lays the fill, and checks DRC and antennas. It
changes no logic, port, pin or outline. Its goal is that no tile of either
rail stays above 80% of that rail's worst drop before it, and that the worst
drop at a clock cell falls by at least 20% (``make eco-check``); sign-off's
goal in the ECO configuration bounds the worst drop of both rails by 80% of
the worse rail's before it. The ECO layout has its own
sign-off configuration with the same locked limits and a frozen table that
starts from the routed database before the ECO (``runs/ir_eco.rst``).

In release 2.0 the hot spots, and the ECO's own goal, are taken from the
virus run at 131.072 MHz, the heavier of the two loads. The one ECO layout
is then signed off at both grades (section 8). In the record run of
release 2.0 the ECO took the worst drop at 131.072 MHz from 7.58 to
5.33 mV on VDD and from 11.51 to 5.86 mV on VSS, and at a clock cell from
9.82 to 5.85 mV, with 35 TopMetal1 straps, 40 band straps and 12,850 via
stacks added and 316 clock cells moved (``runs/grade_2_0.rst``).

7.4 Current density
-------------------

Every wire piece and via array of both rails must carry at most its DC limit
at 1.25 times the virus power, fed at the ten taps alone, and every clock-tree
net at most the limit of its weakest wire and via at its average current. In
release 2.0 both are judged at 131.072 MHz, the grade of the higher currents.
The limits are those of the kit's process specification (section 2.15), for 11
years at 105 C, moved to the 125 C of the slow corner by a factor of 0.500, as
the table below gives. The factor comes from Black's equation for the kit's
Al-Cu metals, with an activation energy of 0.9 eV and a current exponent of 2.
The figures for wires are per um of drawn width at every width, and those for
vias per cut.

=========== ============= ============= ============================================
Layer       At 125 C      Worst ratio   Piece
=========== ============= ============= ============================================
Metal1      0.5 mA/um     0.822         VSS rail beside the tap at x = 1,400 um
Metal4      1.0 mA/um     0.032         SRAM supply pin
Metal5      1.0 mA/um     0.839         VSS band strap beside the tap at x = 1,400 um
TopMetal1   7.5 mA/um     0.224         VSS tap strap at x = 2,300 um
Via1-4      0.2 mA a cut  0.134         VDD rail stack
TopVia1     0.7 mA a cut  0.351         VSS band strap to tap strap at x = 2,300 um
Clock nets  as above      0.439         clknet_5_2_0__00863_, 285 fF at 116.7 MHz
=========== ============= ============= ============================================

The ratios are those of the delivered layout in the release 1.2 run at
116.736 MHz (``runs/current_density.rst``). The grid's load reaches the
taps mainly through the second and third tap of each rail, which carried
27.2 and 32.9 mA at most in that run. The layout of releases 1.4 and 1.5
had a worst grid ratio of 0.798 and a worst clock net at 0.535. Currents
were expected to scale with the clock, to about 0.90 and 0.60 at
131.072 MHz. The layout of release 2.0 after the IR ECO gave 0.893 (a VSS
rail on Metal1 beside the tap at x = 2,300 um) and 0.632 at 131.072 MHz
in its record run (``make grid-current`` and ``make clock-current``), and
its ratios by layer are given in the integration notes (section 4.4).

The full-duty virus exceeds these limits on the 2.0 layout. At 131.072 MHz
after the ECO the worst piece is the same VSS rail at 1.130 of its limit,
and 16 pieces are over, all within 25 um of a central tap strap and all
carrying mostly lateral current from the tap strap towards the neighbouring
straps of their net. Before the ECO the worst is 1.002, and at 116.736 MHz
after the ECO 1.006 (``runs/virus_full_duty.rst``). The clock nets keep
0.632, since their load does not depend on the virus. The grid change that
adds lateral Metal5 conductance beside each tap is sized in
``runs/grid_2_1_trials.rst`` and is not yet part of the flow.

8. Flow and sign-off
====================

Synthesis, placement and routing, simulation and equivalence use the
installed tools, and ``tools/`` states which tool runs each step. The flow is
a Tcl library of scripts for each stage, driven by make, which find the
design's objects by query and save a database after each stage. At the
floorplan the scan flip-flops are swapped in and the test points of
section 2.5 inserted. After the first global placement the chains are
stitched by location, and after the second the spare cells of section 6.5
are placed. The clock tree starts at the centre of the band, fed by a trunk
from the west-edge pin, and the macro clock pins have a tree of their own,
tapped from the second trunk buffer (``runs/sram_clock_tree.rst``). The
flow closes the layout at 7.629 ns, the 131.072 MHz grade.

The testbench checks the RTL and the netlists against the bit-exact reference
model, and its virus run also measures the cycles per bin. Sign-off is the
``signoff`` command with the locked limits of the block, in the three
configurations of the table below. Each includes the same limits. The
locked ``clk_acq`` period is a longest bound, so 7.629 ns passes it, and the
fast configuration has a goal of its own that the period is at most
7.6294 ns.

=================== ===================================== ==============
Configuration       Layout                                clk_acq
=================== ===================================== ==============
``acq_engine``      routed, before the IR ECO (9_final)   116.736 MHz
``acq_engine_eco``  after the IR ECO (10_eco), delivered  116.736 MHz
``acq_engine_fast`` after the IR ECO (10_eco), delivered  131.072 MHz
=================== ===================================== ==============

The fast configuration reads ``design_fast.json``, the design description
with the ``clk_acq`` period of its grade, so that the testbench, the
netlist simulations and the virus run go at 131.072 MHz. Its frozen table,
modes, macros and taps are those of the ECO configuration, and its power
and drop figures are those of its own clock. CI runs sign-off's early
checks on the placed layout in both the first and the fast configuration.

Short scripts of the project cover the scan shift simulation, the
four-state simulation after reset, the drop at clock cells, the current
density of the grid and the clock nets, the utilization, the floorplan and
scan rules, the macro clock lead (``make macro-offset``) and the read and
bypass paths (``make read-paths``). The hand-off views are GDS, LEF, the
netlist, the scan chains, the spare cells, SPEF at each corner, and SDC and
Liberty of each of the three modes at each corner. The functional SDC is
written for both grades, ``func`` at 131.072 MHz and ``func_116`` at
116.736 MHz. The other views serve both grades, since there is one layout.

8.1 RTL freeze
--------------

The RTL is frozen at commit ``decabc3``, with ``NUM_BUTTERFLIES`` at 2 and
the outline of section 6.1. After it the RTL is changed only for a reason
from a report, a review or a failing test, and a change that is asked for
as an ECO is made on the routed database by a script, with any RTL change
as a patch that the ECO stage applies to a copy.

Release 1.4 revises the base layers once and changes no RTL, testbench or
test case. Its test points are inserted into the synthesized netlist, so
the mutant draw is that of release 1.3.

Release 1.5 changed the function as revision B (section 9), with patches to
a copy of the RTL, testbench, model and cases, so the frozen sources and the
1.4 database stayed as they were.

Release 2.0 changes the RTL and builds a new layout. Revision B is folded
into the sources, with the testbench, model and cases of revision B, and
the butterfly's combine moves into cycle 5 for the 131.072 MHz grade
(section 4.2). The testbench of revision B passes on the changed RTL, and
sign-off runs it at both grades. The metal-only machinery of revision B
has left the sources, and release 1.5 stays buildable at commit ``af2d7fa``.

9. Revision B
=============

Revision B adds the clip flag of SEARCH_RESULT word 4 bit 17 and the
version 0x0101 (interface specification, section 13). A search with a
strong signal and few halving stages in the inverse transform saturates
the grid from its second block on, and nothing in the revision A result says
so. Release 1.5 made the change in the metal layers alone, and release 2.0
has it in the RTL.

9.1 Clip flag
-------------

The flag is the register ``clipped`` of the grid accumulator. It is set in
the cycle where grid adder ``k`` forms its sum with a carry out for a lane
that will be written (``lanes_d9[k]``). The write enable comes one cycle
later and would miss the group of delays 0 to 3, so the carry is never
paired with it. The flag is cleared by the pulse that starts a search or
monitor run and by ``rst_acq_n``. It is clocked by the ungated ``clk_acq``,
so that a run start in a cycle where the accumulator's clock is gated still
clears it, and it is on a scan chain like every other register.

At the response logic the flag and the version bit are part of the word
that feeds both the output data register and its skid register, so a word
held under back-pressure keeps them and stays steady. A monitor run can't
clip (interface specification, section 13), and its result is unchanged.

9.2 The metal-only change of release 1.5
----------------------------------------

Release 1.5 made revision B on the delivered 1.4 layout after the IR ECO,
in Metal1 to Metal5 and their vias alone. The frozen RTL, testbench, model
and cases stayed as they were, and the revision B changes were patches
applied to a copy of the sources. A listed change joined 13 spare cells
from five clusters beside the grid adders and the response words, 12 gates
and one scan flop. The flop took a leaf of the ungated ``clk_acq`` register
tree and stood in scan chain 5 between ``lanes_d7[3]`` and ``lanes_d8[3]``.
The changed netlist was proved equal to the revision B RTL, and a stage
rerouted the 42 touched nets alone. No cell was added, moved, resized or
removed, so the LEF and the base layers were those of release 1.4. A sign-off
configuration of its own judged the layout, with the 1.4 ECO layout as its
frozen start.

The change, its checks and its figures are recorded in
``runs/revision_b.rst``. The sources, scripts and configurations of release
1.5 stay buildable at commit ``af2d7fa``.

10. The 131.072 MHz grade
=========================

The chip's next version derives ``clk_acq`` as eight times the front end's
16.384 MHz clock, 131.072 MHz, and the engine has a grade at that clock.
Release 2.0 is one new layout that serves both grades. It is closed at
131.072 MHz and signed off at 131.072 MHz and at the 116.736 MHz of the
requirements. The outline, the pin names, layers and positions, and the
supply taps are those of release 1.5, so the chip's floorplan and its
routing to the block stay. The layout is new, so every mask changes. The
function and the register map are those of revision B, version 0x0101
included, because the grade changes the layout and not the function.

10.1 Targets at both grades
---------------------------

Every target of sections 1 to 9 stays. The targets that depend on the
clock hold at both grades, as given in the table below with the power and
drop of the record run of release 2.0 (sign-off runs ``acq_engine_eco``
and ``acq_engine_fast``). The drop limits and the current density apply to
the virus power of each grade.

=================================== ================= =================
Target                              116.736 MHz       131.072 MHz
=================================== ================= =================
clk_acq period, setup at the slow   8.566 ns          7.629 ns
corner, 5% OCV, 0.25 ns uncertainty
Hold at both corners                0.05 ns           0.05 ns
                                    uncertainty       uncertainty
Link ports, outside delay           3.7 ns            3.7 ns
Link ports, left inside             4.6 ns            3.7 ns
Sample port, outside delay          30 ns             30 ns
Crossing and rst_acq_n bound, func  8.566 ns          7.629 ns
Crossing bound, shift and capture   7.629 ns          7.629 ns
Static drop at 1.25 x virus power   2% (24 mV)        2% (24 mV)
Clock-cell drop, likewise           1.5% (18 mV)      1.5% (18 mV)
One bin of one block, 13,565 cycles 116.2 us          103.5 us
Virus power, expected               about 81 mW       about 91 mW
Virus power, record run of 2.0      82.45 mW          83.86 mW
Worst drop after the ECO, same run  5.78 mV           5.86 mV
Virus power, full duty, 2.0 layout  101.67 mW         114.14 mW
Worst drop after the ECO, same run  7.17 mV           8.05 mV
=================================== ================= =================

Scan shift and capture stay at 20 MHz. The loops stay at 10 cycles
(butterfly) and 6 (grid), so a bin still takes at most 14,336 cycles, and
the 16 macros, the test points, the capture mode and the spare cells stay
as in release 1.4. Hold does not depend on the period. At 131.072 MHz a
search covers 12.3% more bins a second.

10.2 Changes for the grade
--------------------------

The review of the grade found three faults, each of which fails at
131.072 MHz alone (design review, section 5). They are fixed as the table
below gives.

======= ================================================= ===============
Finding Fix                                               Section
======= ================================================= ===============
R18     read-path budget at the measured mux cost, macro  5.1, 5.4
        clocks at least 0.75 ns early after the clock
        stage and after the ECO, bypass hold delay on the
        bypass input
R19     butterfly combine moved into cycle 5              4.2
R20     tap connections and drop shares of the chip       integration
        restated for 131.072 MHz                          notes, 4
======= ================================================= ===============

10.3 Sign-off and figures
-------------------------

The three configurations of section 8 sign off the one layout, before the
IR ECO at 116.736 MHz and after it at both grades. In the record run of
release 2.0 all three gave ``SIGNOFF PASS`` (runs 54, 56 and 57, the ECO
configuration made again after a run stopped for want of memory). After
the ECO the worst setup slack at the slow corner is +0.983 ns at
116.736 MHz and +0.293 ns at 131.072 MHz, where the worst path is a macro
read path, and the worst hold slack is +0.071 ns at the fast corner. The IR ECO is driven by
the virus run at 131.072 MHz, and the current density is judged at that
grade. The plan expected power in proportion to the clock, about 91 mW in
the virus run at 131.072 MHz, with a worst drop near 6.5 mV after the ECO
and the worst grid piece and clock net near 0.90 and 0.60 of their limits.
The record run of release 2.0 gave 83.86 mW, 5.86 mV, 0.893 and 0.632
(sections 7.2 and 7.4). The stuck-at patterns are generated again for the
new netlist (section 2.4).

The measured figures of both grades, set against release 1.5, are given
in ``runs/grade_2_0.rst``, and those that the chip needs (power, drop, tap
currents and current density of each grade) in the integration notes.
