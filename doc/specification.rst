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

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The timing constraints define the four clocks in the table below. The names
are fixed because the sign-off limits refer to them, and the two test modes
share the shift clocks. The functional clocks are those of interface
specification 3.1.

=============== ======== ============== ============ ==================================
Clock           Port     Modes          Frequency    Registers
=============== ======== ============== ============ ==================================
clk_acq         clk_acq  func           116.736 MHz  all but the sample input stage
clk_fe          clk_fe   func           16.384 MHz   sample input stage, FIFO write side
clk_shift_acq   clk_acq  shift, capture 20 MHz       scan chains 0 to 6
clk_shift_fe    clk_fe   shift, capture 20 MHz       scan chain 7
=============== ======== ============== ============ ==================================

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
and stored, as the interface specification 3.2 requires.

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
7,373 registers of the RTL and the 24 observation flops of section 2.5 give
7,397 scan flops, 1,024 to 1,030 in each ``clk_acq`` chain and 208 in
chain 7. Clock gates are ``sg13g2_slgcp_1`` cells behind the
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
flow's test stage, right after the scan flops are swapped in, so the RTL is
the one released in 1.3. They are controlled by the input ``test_bypass``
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
path, where it takes about 0.2 ns of the slack of section 5.1. Sign-off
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
  slow corner at realistic slews, which leaves about 5 ns of spare setup.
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
table below, because the product was split into partial products, their
sums and a separate combine with saturation to fit the slow-corner period.
A stage still takes 512 + 10 cycles, as the cycle budget assumes.

======= ============================================================
Cycle   Stage
======= ============================================================
0       address and enables registered at the bank's pins, read
1       macro access, data captured at the bank's pins
2       read crossbar and transport to the butterfly
3       pre-add and halving (forward transform), operand select
4       multiplier partial products, by byte of the twiddle
5       partial products summed, rounding term added
6       product terms combined, shifted and saturated
7       post-add with rounding and scaling (inverse transform)
8       write crossbar and transport to the bank
9       data and address registered at the bank's pins, write
======= ============================================================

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
is derived in the table below.

============================================ ==========
Item                                         Time (ns)
============================================ ==========
clk_acq period                               8.566
read access, worst slew and load             - 6.900
late derate of 5% on the access              - 0.345
setup uncertainty                            - 0.250
setup of the scan flip-flop at the pin       - 0.30
bypass mux, with late derate                 about - 0.20
slack before clock skew                      about 0.57
============================================ ==========

The macro clock is taken early by useful skew, which adds to this slack.
The same skew shortens the hold requirement of the macro inputs and is paid
for from their spare setup (section 3.2). The routed design of release 1.3,
without the bypass mux, had 1.138 ns of setup slack at the slow corner and
1.500 ns on the read path itself. That of release 1.4 has 0.888 ns, and
1.087 ns on the read path, on the layout after the IR ECO.

5.2 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers. The time
left inside the block after the outside delay and the setup uncertainty is
given in the table below.

================================ ========== ============== ================
Ports                            Clock      Outside delay  Left inside
================================ ========== ============== ================
cmd_* and rsp_*, inputs          clk_acq    3.7 ns         4.6 ns
cmd_* and rsp_*, outputs         clk_acq    3.7 ns         4.6 ns
fe_i, fe_q, fe_valid             clk_fe     30 ns          30.8 ns
test ports                       own clock  half period    half period
================================ ========== ============== ================

Link inputs go straight into flip-flops near the west edge, and link outputs
come straight from flip-flops. The inside part of a port path is thus a
flip-flop, a buffer and a short wire.

5.3 Clock crossing and resets
-----------------------------

Each path between the two functional clocks is held to a maximum delay of
one ``clk_acq`` period, with clock latency ignored and no hold check. The
bits of a Gray pointer then arrive less than a cycle apart, and a FIFO entry
settles before the pointer that announces it. Clock groups and false paths
are not used there, since either would remove this bound. Each reset input is
bounded to half a period of its own clock, and its removal check is dropped
because the release passes through a synchronizer.

5.4 Bypass paths
----------------

With the bypass on, a path runs in one cycle from each write data register
at a macro's pins through the bypass mux to a read register at the same
macro. It exists only with ``test_bypass`` at 1, so the functional mode
does not time it, and in the shift mode the read registers take their scan
input. The capture mode times it at 20 MHz. Setup is then easy, and hold is
the risk, because the path is short and the released block's worst hold
slack at the fast corner was 0.037 ns.

The layout flow repairs in the functional mode alone. Its repair therefore
also reads ``constraints/repair_bypass.sdc``, which lifts the case analysis
on ``test_bypass`` so that the bypass paths are repaired for hold at the
functional clock. The capture mode's clock trees and hold uncertainty are
those of ``clk_acq``, so a path that holds there holds in capture too. The
file makes false paths of ``test_bypass`` itself and of the select gates'
outputs, because neither changes while a macro is read. Sign-off does not
read it. The capture mode's worst slack in release 1.4 is given in the table
below.

=============== ================== ================== ========================
Corner          Setup slack (ns)   Hold slack (ns)    Bypass paths, hold (ns)
=============== ================== ================== ========================
slow            6.744              0.202              0.527
fast            7.918              0.075              0.181
=============== ================== ================== ========================

The figures are those of the layout after the IR ECO. The worst hold path
of the capture mode is a functional path, and the bypass paths, timed on
sign-off's parasitics by ``checks/read_path.tcl``, hold with more margin.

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
(section 9.7). Revision B takes 13 of them into use (section 9), which then
join the logic, the coverage and, for the flop, a chain and the clock tree.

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

The power virus is expected near 80 mW (about 65 mA, or 13 mA a tap per
rail), since the four FFT banks alone take about 310 pJ a cycle. Static drop
is linear in the load, and the per-rail limits at 1.25 times the virus power
scale to the virus power itself as the table below shows.

=================================== ==================== ====================
Limit                               At 1.25 x virus      At virus power
=================================== ==================== ====================
Static drop, anywhere               2% (24 mV)           1.6% (19.2 mV)
Drop at clock buffers and gates     1.5% (18 mV)         1.2% (14.4 mV)
=================================== ==================== ====================

Sign-off's drop analysis of the routed layout on the virus run, with the
taps above as the only sources, gave 80.6 mW and a worst static drop of
7.30 mV on VDD and 7.61 mV on VSS (0.63%), about 40% of the limit at the
virus power, and after the ECO of section 7.3 5.22 mV and 5.78 mV (0.48%)
at 80.9 mW (``runs/signoff_6.rst``). The wide Metal5 straps over the
macro rows and the TopMetal1 mesh carry most of the current, so the narrow
band straps cost little drop. Before the ECO the drop is highest at about
x = 1,800 to 1,950 um, midway between the taps at 1,350 and 2,250 um, on
VDD at y = 310 um beside the south row's FFT banks and on VSS at y = 957 um
beside the north row's, where the banks meet the butterflies. There any
added Metal5 strap takes a track from the crossbar.

The test points and spare cells of release 1.4 are estimated to add under
1% to the virus power, since the bypass muxes switch with the read data and
the spare cells not at all. The routed layout of release 1.4 gave
81.07 mW and, after the ECO, a worst static drop of
5.46 mV on VDD and 5.75 mV on VSS, and
5.75 mV at a clock cell.

7.3 Virus run and ECO
---------------------

The virus is a testbench run that repeats search passes on full-scale random
samples while the next capture fills, and accesses each macro in each cycle
that it can. Its switching activity gives the power map for the static IR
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

7.4 Current density
-------------------

Every wire piece and via array of both rails must carry at most its DC
limit at 1.25 times the virus power, fed at the ten taps alone, and every
clock-tree net at most the limit of its weakest wire and via at its average
current. The limits are those of the kit's process specification (section
2.15), for 11 years at 105 C, moved to the 125 C of the slow corner by a
factor of 0.500, as the table below gives. The factor comes from Black's
equation for the kit's Al-Cu metals, with an activation energy of 0.9 eV
and a current exponent of 2. The figures for wires are per
um of drawn width at every width, and those for vias per cut.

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

The ratios are those of the delivered layout in the release 1.2 run
(``runs/current_density.rst``). The grid's load reaches the taps mainly
through the second and third tap of each rail, which carry 27.2 and
32.9 mA at most.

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
from the west-edge pin.

The testbench checks the RTL and the netlists against the bit-exact reference
model, and its virus run also measures the cycles per bin. Sign-off is the
``signoff`` command with the locked limits of the block. Short scripts of
the project cover the scan shift simulation, the four-state simulation after
reset, the drop at clock cells, the current density of the grid and the
clock nets, the utilization, and the floorplan and scan rules. The
hand-off views are GDS, LEF, the netlist, the scan chains, the spare cells,
SPEF at each corner, and SDC and Liberty of each of the three modes at each
corner.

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

Release 1.5 changes the function as revision B (section 9), with patches to
a copy of the RTL, testbench, model and cases, so the frozen sources and the
1.4 database stay as they are.

9. Revision B
=============

Revision B (release 1.5) adds the clip flag of SEARCH_RESULT word 4 bit 17
and the version 0x0101 (interface specification, section 13). A search with
a strong signal and few halving stages in the inverse transform saturates
the grid from its third block on, and nothing in the revision A result says
so. The change is made on the delivered 1.4 layout after the IR ECO, in
Metal1 to Metal5 and their vias alone, with the spare cells of section 6.5.
Every cell, its size, orientation and place, the supply grid and the IR
ECO's straps stay as they are, and every target of sections 1 to 8 applies
to the revision B layout.

9.1 Sources
-----------

The RTL, testbench, model and cases of release 1.4 stay as they are, so
make rebuilds the 1.4 database bit for bit. The revision B changes are three
patches in ``eco/``, which ``make rev-b-sources`` applies to a copy of the
sources in ``build/rev_b/src`` with a design description of its own:

============================ =================================================
Patch                        Changes
============================ =================================================
``rev_b_rtl.patch``          the flag register and its set and clear in the
                             grid accumulator, its path to the response
                             words, the version
``rev_b_model.patch``        the flag in the reference model, five cases
``rev_b_bench.patch``        version, flag and back-pressure checks in the
                             twelve runs of the bench
============================ =================================================

The flag register is set in the cycle where grid adder ``k`` forms its sum
with a carry out for a lane that will be written (``lanes_d9[k]``), so the
delays 0 to 3 and 2,044 to 2,047 count like the rest. It is cleared by the
pulse that starts a search or monitor run and by ``rst_acq_n``, and clocked
by the ungated ``clk_acq``. At the response logic the flag is part of the
word that feeds both the output data register and its skid register, so a
word held under back-pressure keeps it.

9.2 Netlist change
------------------

The change is listed pin by pin, each with its purpose, in
``eco/rev_b_changes.txt``. The response words of the 1.4 layout lie about
250 um from the grid adders, so no route buffers are needed, and the change
takes 13 spare cells from five clusters. The table below lists them.

======= ================================== ===================================
Cluster Cells                              Use
======= ================================== ===================================
46      AND2, AOI21                        clip terms of grid adders 0 and 1
44      AND2, AOI21, scan flop, buffer     clip terms of adders 2 and 3, the
                                           flag register, its reset
45      AND2, inverter, AOI21, buffer      next state with the clear, the
                                           flag's scan enable
42      NAND2, OR2                         bit 17 term, version bit
41      AND2                               bit 17 joined to the word net
======= ================================== ===================================

The flag register takes clock leaf 428 of the ungated ``clk_acq`` register
tree, which clocks ``lanes_d7[3]`` and ``lanes_d8[3]``, and stands between
them in scan chain 5, which grows from 1,027 to 1,028 flops, the length of
the longest chain, so the test time is unchanged. The reset and scan-enable
leaf nets at those registers already drive eight pins, the fanout limit, so
``lanes_d8[3]`` and the flag take each through a spare buffer. The set terms
use the existing carry nets of the four adders and the clear the east copy
of the run start. Bits 17 and 0 are joined to the word nets from the
existing decodes of the packet kind and word index (search word 4 and
status word 0), and every used spare input is taken off its tie net.

``make rev-b-apply`` checks that each spare is free, of the listed cell and
within 355 um of the pins that it joins (the 150 um reach of section 6.5
and one cluster pitch of 205 um), and writes the change into the placed
netlist and as edits of the database. ``make rev-b-equiv`` proves the placed
netlist with the change equal to the revision B RTL.

9.3 Stage
---------

``make rev-b-eco`` reads ``10_eco``, makes the edits, reroutes the touched
nets alone by an incremental global route and a detailed route with every
other net held, and writes ``11_rev_b``. It checks that no cell is added,
moved, resized or removed, and reports the slack through every touched net
in all three modes at both corners. A net whose wire covers a pin of a
spare in use must be moved too, and is the only other net allowed to
change. Sign-off judges the layout with ``signoff/acq_engine_rev_b.toml``,
whose frozen start is ``10_eco`` with the base layers, ports, pins and
outline kept, and whose equivalence reference is the synthesized revision B
copy.
