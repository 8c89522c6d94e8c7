..
   ==========================================================================
   integration.rst : integration notes of acq_engine for the chip team
   ==========================================================================

===================================================
SAPELO-ACQ acquisition engine: integration notes
===================================================

1. Description
==============

The ``acq_engine`` block is the FFT acquisition engine of the receiver. It
is delivered as a hard block in IHP SG13G2, laid out flat with its 16 SRAM
macros, and placed by the chip between the digital front end to the south
and the tracking channels to the north. Its function, ports, packets and
registers are given in "SAPELO-ACQ acquisition engine: interface", cited
below as the interface specification, and its floorplan and clocking in
"SAPELO-ACQ acquisition engine: design specification", cited as the design
specification. These notes give what the chip needs to place the block,
feed it, clock it, time its ports, reset it and test it.

These notes are those of release 2.0, one layout that runs ``clk_acq`` at
either of two grades, 131.072 MHz or 116.736 MHz. Where a figure depends
on the grade, both are given, and the chip uses those of the grade that it
runs. Release 2.0 replaces release 1.5 only in a chip sized to the figures
of section 4 (section 10).

1.1 Sources of the figures
--------------------------

The figures of the layout (outline, pins, layers, supply taps, IR drop,
clock insertion delay and scan chains) are generated from the final layout
and its sign-off runs by

.. code-block:: sh

   python3 doc/integration_tables.py --def LAYOUT.def --timing RUN --power RUN

and are read from that layout and those runs alone. The generator stops
without writing anything when a file is missing, a line is not understood,
or a run read another layout. All other figures (clocks, port budgets,
resets and test) come from the timing constraints of the block and from the
two specifications. The tables below were generated from the release 2.0
layout after the IR ECO (stage ``10_eco``) and its sign-off run at
131.072 MHz, ``acq_engine_fast``, in the record run of release 2.0 (run 56,
commit ``0163701``). The figures of the 116.736 MHz grade come from the
sign-off run ``acq_engine_eco`` of the same layout (run 57), generated in
the same way. The tap connections of section 4.1 and the current densities
of section 4.4 come from ``make grid-current`` and ``make clock-current``
of the record run on that layout, and the stuck-at figures of section 8.3
from ``make patterns`` on its netlist.

.. include:: integration_tables.rst
   :start-after: .. begin sources
   :end-before: .. end sources

2. Outline, orientation and pins
================================

2.1 Outline
-----------

The block is a rectangle about four times as long as it is tall, with the
long edges facing north and south. Its origin is the south-west corner of
the die, and every coordinate in these notes counts from it.

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

2.2 Orientation
---------------

The block must be placed as drawn (orientation N). The sample port then
faces the front end on the south edge, and the packet links and test ports
face the processor on the west edge. The abstract declares no symmetry, and
no other orientation has been timed or checked. A rotation by 90 degrees
would also turn the TopMetal1 straps against the kit's vertical direction
for that layer.

2.3 Pins
--------

The sample port, with its clock and reset, lies on the south edge in a gap
of the south macro row. The packet links, the main clock and reset and the
test ports lie on the west edge within the band between the macro rows,
because the macros block Metal1 to Metal4 and no signal can cross a macro
row (design specification, section 6.3). The west pins are on Metal3 and the
south pins on Metal4, so each is reached in the preferred direction of its
layer.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

3. Layers and blockages
=======================

The block routes its signals on Metal2 to Metal5 and builds its supply grid
on Metal1, Metal5 and TopMetal1. TopMetal2 is left to the chip. The use of
each layer is given in the table below.

=========== ============ ====================================== ================
Layer       Direction    Use in the block                       Free to the chip
=========== ============ ====================================== ================
Metal1      horizontal   cell supply rails                      no
Metal2      vertical     signals                                no
Metal3      horizontal   signals, west pins                     no
Metal4      vertical     signals, south pins, SRAM supply       no
Metal5      horizontal   signals, supply straps                 no
TopMetal1   vertical     supply straps, supply pins             no
TopMetal2   horizontal   none                                   yes
=========== ============ ====================================== ================

The LEF abstract obstructs Metal1 to TopMetal1 over the whole outline, apart
from the pin shapes, so the chip can route across the block on TopMetal2
alone. The layout itself holds the wiring given below.

.. include:: integration_tables.rst
   :start-after: .. begin layers
   :end-before: .. end layers

4. Supply
=========

4.1 Taps and currents
---------------------

The block has one supply, VDD at 1.2 V, and its ground VSS. The SRAMs'
array and periphery supplies join VDD inside the block. Each rail is fed at
five taps on TopMetal1, evenly spaced along the long centerline of the block
near 1/10, 3/10, 1/2, 7/10 and 9/10 of the die width. The sign-off IR
analysis feeds the block at these ten points alone, with ideal supplies, and
the chip must connect its grid to every one of them by TopVia2 arrays over
the tap squares. The currents below are those of the power virus, a
testbench run that keeps every macro busy in each cycle it can while the
next capture fills, at 131.072 MHz, the grade of the higher currents.

.. include:: integration_tables.rst
   :start-after: .. begin taps
   :end-before: .. end taps

Because the taps of both rails lie on one line, a TopMetal2 strap of one
rail along the centerline would cross the taps of the other. The chip can
reach the taps with short TopMetal2 branches from straps north and south of
the centerline, or with any other plan that feeds all ten squares.

The project's own solve of the grid (section 4.4) splits the load between
the taps somewhat differently from sign-off's analysis, because the two
model the rails differently. The chip's connection to each tap must carry
the larger of the two figures at 1.25 times the virus power of the grade
that it runs. The table below gives them for 131.072 MHz, with the TopVia2
cuts and the TopMetal2 width that carry them at the kit's limits at 125 C
(5 mA a cut and 8 mA per um). Its inputs are the following.

* Own solve: the tap currents of ``make grid-current`` on the release 2.0
  layout after the IR ECO, loaded with 1.25 times the power of each
  instance in sign-off run ``acq_engine_fast`` (run 56, 104.83 mW in all).
* Sign-off: the tap currents of the same run, from the table above, times
  1.25.
* Design current: the larger of the two.
* TopVia2 cuts: the design current over 5 mA, rounded up.
* TopMetal2 width: the design current over 8 mA per um, rounded up to
  0.1 um.

A tap square of 10 um holds 25 TopVia2 cuts at the kit's spacing and
enclosure. The last two columns give the cuts and width of the release 1.5
table for comparison.

====== ======== ========= ========= ========= ======== ========= ======== =========
Rail   Tap x    Own solve Sign-off  Design    TopVia2  TopMetal2 1.5      1.5
       (um)     (mA)      (mA)      (mA)      cuts,    width,    cuts     width
                                              min      min (um)           (um)
====== ======== ========= ========= ========= ======== ========= ======== =========
VDD    450      6.54      9.58      9.58      2        1.2       2        1.2
VDD    1,350    26.70     23.70     26.70     6        3.4       6        3.3
VDD    2,250    34.30     32.48     34.30     7        4.3       7        4.2
VDD    3,150    15.97     15.39     15.97     4        2.0       4        1.9
VDD    4,050    3.85      6.19      6.19      2        0.8       2        0.7
VSS    500      6.98      9.04      9.04      2        1.2       2        1.0
VSS    1,400    27.76     25.39     27.76     6        3.5       6        3.5
VSS    2,300    33.65     31.33     33.65     7        4.3       7        4.1
VSS    3,200    15.68     16.70     16.70     4        2.1       4        2.0
VSS    4,100    3.30      4.90      4.90      1        0.7       1        0.6
====== ======== ========= ========= ========= ======== ========= ======== =========

The kit's minimum TopMetal2 width of 2 um exceeds the smaller figures of
the width columns. The busiest VDD tap (x = 2,250 um) rises from 33.42 mA
in release 1.5 to 34.30 mA and still needs 7 cuts, at 4.90 mA a cut. The
TopMetal2 widths rise by up to 0.2 um. A chip built to the 1.5 table would
carry 8.09 to 8.35 mA per um on the branches to four taps (VDD at x = 1,350
and 2,250 um, VSS at x = 2,300 and 3,200 um), over the kit's limit, and
its TopVia2 arrays would stay within theirs.

The virus power rose about 2% from 116.736 MHz to 131.072 MHz in the record
run, where the plan expected 12% (design specification, section 7.2). A
chip that sizes its connections for power in proportion to the clock
takes the 1.5 design currents times 1.123. The busiest VDD tap then
carries 37.5 mA and needs 8 cuts and 4.7 um of TopMetal2.

That virus was paced by its captures and kept the engine in a run for only
74% of its window at 131.072 MHz. At full duty, the virus of the present
testbench, the same layout draws 114.14 mW at 131.072 MHz, and the busiest
VDD tap carries 47.07 mA at 1.25 times that power, which needs 10 cuts and
5.9 um of TopMetal2. A chip built to the table above would carry up to
6.7 mA a cut and 11.3 mA per um of its branches. The full-duty tap table is
in the run record of the full-duty virus (``runs/virus_full_duty.rst``,
section 4.3), and this table will be restated with the grid change that
the full-duty load calls for.

4.2 Sharing of the drop limit
-----------------------------

The design specification (section 7.2) allows a static drop of 2% (24 mV) per rail at 1.25 times
the virus power, and 1.5% (18 mV) at the clock buffers and clock gates. The
drop is linear in the load, so at the virus power the limits are 1.6%
(19.2 mV) and 1.2% (14.4 mV). The drop of the chip's grid up to a tap and
the drop inside the block from that tap add at every cell, so the limit is
shared between the two levels. The chip's share reaches every cell of the
block, clock cells included, and is therefore the same in both limits. The
shares at the virus power are given in the table below, with the values at
1.25 times that power in parentheses.

=========================== ================== ================= =================
Limit, per rail             Whole              Chip grid to taps Block from taps
=========================== ================== ================= =================
Any cell                    1.6% (2%, 24 mV)   0.4% (0.5%, 6 mV) 1.2% (1.5%, 18 mV)
Clock buffers and gates     1.2% (1.5%, 18 mV) 0.4% (0.5%, 6 mV) 0.8% (1%, 12 mV)
=========================== ================== ================= =================

The shares hold at both grades, each at the virus power of its own grade.
The block keeps 14.4 mV for any cell and 9.6 mV for clock cells. The chip's
grid must thus hold the drop from its supply to each tap within 4.8 mV on
each rail at the virus currents of the grade that it runs (6 mV at 1.25
times), with its own other loads on the same grid. At 131.072 MHz these
are the currents of section 4.1, 69.88 mA a rail, where release 1.5 drew
67.56 mA. A chip grid that held 4.8 mV at the 1.5 currents therefore drops
about 4.96 mV at 131.072 MHz, over its share, and about 5.4 mV if the
currents rise with the clock as section 4.1 allows. The block's share of
the clock-cell limit is the tighter one, and the measured drop inside the
block at 131.072 MHz is set against both shares in the table below.

.. include:: integration_tables.rst
   :start-after: .. begin drop
   :end-before: .. end drop

The power and the worst drop of both grades on the same layout are given
in the table below, each from the sign-off run of its grade in the record
run of release 2.0, with those of release 1.5 from its record run at
116.736 MHz.

================ ==================== =========== =========== =========== ==========
Grade            Sign-off run         Virus power Worst drop, Worst drop, Clock-cell
                                                  VDD         VSS         drop
================ ==================== =========== =========== =========== ==========
131.072 MHz      ``acq_engine_fast``  83.86 mW    5.33 mV     5.86 mV     5.85 mV
116.736 MHz      ``acq_engine_eco``   82.45 mW    5.24 mV     5.78 mV     5.77 mV
1.5, 116.736 MHz ``acq_engine_rev_b`` 81.08 mW    5.46 mV     5.75 mV     5.75 mV
================ ==================== =========== =========== =========== ==========

Every figure is within the block's shares of 14.4 mV and 9.6 mV at both
grades. The plan expected about 91 mW at 131.072 MHz, in proportion to the
clock, and the cause of the measured rise of about 2% has not been
traced. Scaled by the clock ratio of 1.123, the worst drop would be about
6.6 mV, still within the block's shares.

4.3 IR map
----------

The design specification expects the highest drop where the FFT banks meet
the butterflies (section 7.2). The map below gives the worst pin of each
tile.

.. include:: integration_tables.rst
   :start-after: .. begin map
   :end-before: .. end map

Pictures of both rails in 10 um tiles are drawn from the same voltage files
by ``make ir-map CLOCK_IR_FOLDER=RUN/ir``.

4.4 Current density
-------------------

The current of every wire piece and via array of both rails was solved at
1.25 times the virus power of the 131.072 MHz grade, fed at the ten taps
alone, and held to the kit's DC limits moved to 125 C (``make
grid-current``). The clock-tree nets were held to the limits of their
weakest wire and via at their average current at 131.072 MHz (``make
clock-current``). Both ran on the release 2.0 layout after the IR ECO in
its record run, with the power of sign-off run ``acq_engine_fast``. Every
piece passes, and the worst ratio of each layer is given in the table
below. The method and its limits are in ``runs/current_density.rst``.

=========== ============= ================================================
Layer       Worst ratio   Piece
=========== ============= ================================================
Metal1      0.893         VSS rail beside the tap at x = 2,300 um
Metal4      0.032         SRAM supply pin
Metal5      0.778         VSS band strap beside the tap at x = 2,300 um
TopMetal1   0.223         VSS tap strap at x = 2,300 um
Via1-4      0.134         VSS rail stack at (2,295.76, 555.66) um
TopVia1     0.338         VSS band strap to tap strap at x = 2,300 um
Clock nets  0.632         clknet_4_1_0_clock_trunk12329 (Metal2 to
                          Metal4, single cuts)
=========== ============= ================================================

At 116.736 MHz the clock-net currents are lower in the ratio of the clocks
and the grid's in the ratio of the virus powers, so the table bounds both
grades. Release 1.5 had 0.798 on the grid (Metal5) and 0.535 on the clock
nets at 116.736 MHz.

The limits assume Black's equation with the values usual for the kit's
Al-Cu metals, an activation energy of 0.9 eV (the stricter end of 0.7 to
0.9 eV) and a current exponent of 2, since the kit gives no temperature
model. With an exponent of 1 they halve, and the
worst Metal1 and Metal5 pieces of the grid would stand at 1.79 and 1.56
times their limits.

5. Clocks
=========

The block has two functional clocks, which are asynchronous to each other,
and two shift clocks that the tester drives on the same ports in both test
modes. They are given in the table below.

=============== ======== ============== ============================ ==========================
Clock           Port     Modes          Period                       Driven by
=============== ======== ============== ============================ ==========================
clk_acq         clk_acq  func           7.629 ns (131.072 MHz) or    chip clock, never faster
                                        8.566 ns (116.736 MHz)       than its grade; may run
                                                                     slower than its grade, but
                                                                     at least twice the
                                                                     frequency of ``clk_fe``
clk_fe          clk_fe   func           61.035 ns (16.384 MHz)       front end, never faster
clk_shift_acq   clk_acq  shift, capture 50 ns (20 MHz)               tester
clk_shift_fe    clk_fe   shift, capture 50 ns (20 MHz)               tester
=============== ======== ============== ============================ ==========================

``clk_acq`` has two grades, and the chip runs the block at one of them. At
131.072 MHz it is eight times ``clk_fe``, which the chip may use to derive
it, although the block itself assumes no phase relation between the two.
The layout is one and the same for both grades. It is closed at
131.072 MHz and signed off at both (design specification, section 10). The
chip loads the functional SDC of its grade (section 9).

Each clock port feeds one tree. The ``clk_acq`` tree is fed by a trunk from
the west pin to the centre of the band, and the SRAM clocks are taken early
inside the block. The only paths between the two functional clocks are the
sample FIFO and its reset handshake, which the block synchronizes and bounds
to one ``clk_acq`` period itself, so the chip needs no phase relation between
them.

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The port budgets of section 6 count from the mean arrival at the block's
registers. For a link to see the full budget, the chip's clock must reach
the ``clk_acq`` pin earlier than the registers at the far end of the link
by the mean insertion delay, at each corner. Any difference is clock skew
between the two ends of the link, which the chip counts into the outside
delay of 3.7 ns for setup and against the minimum of 0 ns for hold.

5.1 Synchronizers
-----------------

The signals that cross between ``clk_fe`` and ``clk_acq`` pass through
two-flop synchronizers inside the block, as given in the table below. The
chip adds none.

================================ ============ ======================================
Synchronizer                     Clock        Signals
================================ ============ ======================================
``u_sample_fifo.u_sync_acq``     clk_acq      write pointer (3 Gray bits), reset
                                              acknowledge
``u_sample_fifo.u_sync_fe``      clk_fe       read pointer (3 Gray bits), reset
                                              request
``u_reset_acq``                  clk_acq      release of ``rst_acq_n``
``u_reset_fe_acq``               clk_acq      release of ``rst_fe_n``
``u_reset_fe``                   clk_fe       release of ``rst_fe_n``
================================ ============ ======================================

The first flop of a synchronizer has one period of its clock, less the
clock-to-output delay of that flop and the setup of the second, to resolve.
On the ``clk_fe`` side nothing changes with the grade. On the ``clk_acq``
side the 131.072 MHz grade shortens that time by 0.937 ns and samples
12.3% more often than the 116.736 MHz grade, while the write pointer still
changes at most once a ``clk_fe`` cycle. For a flop of resolution time
constant tau, the MTBF of each ``clk_acq`` synchronizer is therefore lower
at 131.072 MHz by the factor 1.123 x exp(0.937 ns / tau). The kit gives no
metastability data for its flops (tau and the capture window), so no
absolute MTBF has been computed for either grade.

6. Port budgets
===============

6.1 Functional mode
-------------------

The functional mode constraints give the outside delays in the table below
for both grades. Each delay counts from the mean arrival of its clock at
the block's registers (section 5). The minimum outside delay is 0 ns on
every port, so the block holds its own hold checks at its pins with no
outside delay.

================================================= ====== ======== ============ ============
Ports                                             Dir    Clock    Outside (ns) Outside (ns)
                                                                  131.072 MHz  116.736 MHz
================================================= ====== ======== ============ ============
cmd_tdata, cmd_tvalid, cmd_tlast, rsp_tready      in     clk_acq  3.7          3.7
cmd_tready, rsp_tdata, rsp_tvalid, rsp_tlast      out    clk_acq  3.7          3.7
fe_i, fe_q, fe_valid                              in     clk_fe   30.0         30.0
bist_start, scan_in[0] to scan_in[6]              in     clk_acq  3.815        4.283
bist_done, bist_fail, scan_out[0] to scan_out[6]  out    clk_acq  3.815        4.283
scan_in[7]                                        in     clk_fe   30.518       30.518
scan_out[7]                                       out    clk_fe   30.518       30.518
rst_acq_n                                         in     clk_acq  3.815        4.283
rst_fe_n                                          in     clk_fe   30.518       30.518
test_mode, scan_en, test_bypass                   in     none     constant     constant
================================================= ====== ======== ============ ============

The links keep 3.7 ns outside at both grades, so at 131.072 MHz about
3.7 ns are left inside the block, against 4.6 ns at 116.736 MHz. The test
ports and resets take half the period of their clock outside. Each reset
is bounded to one period of its own clock, half of it outside, with clock
latency ignored and no removal check, because its release passes through a
reset synchronizer. The chip may therefore drive the resets from any
source.

6.2 Test modes
--------------

In the shift and capture modes every input and output of the ``clk_acq``
domain has 25 ns outside against ``clk_shift_acq``, and every port of the
``clk_fe`` domain 25 ns against ``clk_shift_fe``, half the shift period in
each case. Each reset is bounded to one shift period, half of it outside,
and the paths between the two domains keep the functional bound of one
``clk_acq`` period of the faster grade, 7.629 ns, so that both grades share
the test mode files.

6.3 Environment
---------------

The electrical environment and margins that all three modes assume are
given in the table below.

=============================== ===============================================
Item                            Value
=============================== ===============================================
Input driver                    sg13g2_buf_2, output X, on every input
Output load                     20 fF on every output
Setup uncertainty               0.25 ns on every clock
Hold uncertainty                0.05 ns on every clock
On-chip variation               5% early and late on cells and nets
=============================== ===============================================

The chip must drive each input at least as strongly as the buffer above and
load each output with no more than 20 fF, or time the ports again with its
own driver and load. The timing models of section 9 are written without the
input driver, so the chip's own drivers apply when it reads them.

7. Resets
=========

Each domain has an active-low reset, asserted asynchronously and released
through a two-flop synchronizer in its own clock domain. The minimum low
times of the interface specification (section 3.2) are given in the table
below in ns at the nominal periods of both grades.

=========== ====================== ============= ============= ============================
Reset       Minimum low time       131.072 MHz   116.736 MHz   Clocks running
=========== ====================== ============= ============= ============================
rst_acq_n   3 ``clk_acq`` periods  22.9 ns       25.7 ns       ``clk_acq`` and ``clk_fe``
rst_fe_n    3 ``clk_fe`` periods   183.1 ns      183.1 ns      ``clk_fe`` and ``clk_acq``
=========== ====================== ============= ============= ============================

Both clocks must run during each reset and after it, because a reset of
either domain clears both sides of the sample FIFO through a handshake
between the two clocks. The resets may be asserted together, alone, in any
order and at any time. At power-up the chip should proceed as follows.

1. Hold both resets low and start both clocks.
2. Keep each reset low for at least its minimum time above, counted in
   periods of its own clock once that clock runs.
3. Release the resets in either order.
4. Wait for the status packet on the response link. It is sent twice after
   each release of ``rst_acq_n``.
5. Send one short packet (a STATUS command serves). The block discards the
   first packet after each release of ``rst_acq_n`` and answers it with the
   error RESYNC, and it acts on every packet from the next one on.

A reset of one domain alone has the effects that the interface
specification gives in section 3.2. No port accepts a transfer while the
logic behind it is in reset, nor before the first rising edge of its clock
after the release.

While ``test_mode`` is 1 the reset pins drive the flip-flops directly and
the synchronizers are bypassed. Both resets must then be held high for the
whole of a shift.

8. Test
=======

8.1 Scan
--------

The block has full scan in eight chains. Chains 0 to 6 hold the
``clk_acq`` registers and are shifted through the ``clk_acq`` port, and
chain 7 holds the ``clk_fe`` registers and is shifted through ``clk_fe``.
No chain mixes the two domains. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. The ``clk_acq`` chains also hold the 24 observation flops
of the test points, one on each macro port (design specification, section
2.5). The SRAM macros are outside the chains and are tested by the memory
BIST of section 8.2.

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

The tester holds the ports in each phase as given in the table below. The
memory BIST of section 8.2 may also be started by packet in the functional
phase.

============ ================= ================= ================= =================
Port         Function          BIST by pin       Scan shift        Scan capture
============ ================= ================= ================= =================
test_mode    0                 1                 1                 1
scan_en      0                 0                 1                 0
test_bypass  0                 0 or 1            1                 1
bist_start   0                 rising edge       0                 0
                               starts a run
rst_acq_n    functional        1                 1                 1
rst_fe_n     functional        1                 1                 1
clk_acq      grade's clock     running, at most  20 MHz            one pulse or none
                               grade's clock
clk_fe       16.384 MHz        running, at most  20 MHz            one pulse or none
                               16.384 MHz
scan_in      0                 0                 chain data        pattern
scan_out     not specified     not specified     chain data        not strobed
bist_done    section 8.2       section 8.2       not strobed       pattern
bist_fail    section 8.2       section 8.2       not strobed       pattern
============ ================= ================= ================= =================

``test_bypass`` passes through no synchronizer and must be steady within a
phase. At 1 it makes every macro read return the macro's write data
(interface specification section 2.1), which the stuck-at patterns need and
the function forbids. A BIST run holds the bypass off by itself, so
``test_bypass`` may be left at 1 between a stuck-at run and a BIST run by
pin.

``scan_en`` is buffered inside the block by a tree of its own, and the
clock gates take it as their test enable, so every flip-flop is clocked
during a shift. The constraints time the shift mode and the capture mode at
20 MHz on both clocks, the capture mode with the bypass on. The reset pins
reach the flip-flops directly in test mode and are timed in both test
modes. The order of the flip-flops in each chain is given by the scan chain
view of section 9.5.

8.2 Memory BIST
---------------

The BIST runs March C- on all 16 macros through their BIST ports and gives
one fail bit a macro, in the order of interface specification section 11.
A run takes fewer than 25,000 ``clk_acq`` cycles. It can be started by
packet in normal operation or by pin in test mode.

By packet, the processor sends the BIST command (opcode 0x30, no payload)
while the engine is idle. The block answers with BIST_RESULT (0x92), whose
one payload word holds the fail map in bits 15:0.

By pin, the tester proceeds as follows.

1. Release both resets with both clocks running, and set ``test_mode`` to 1
   and ``scan_en`` to 0. ``test_bypass`` may be 0, or left at 1 after a
   stuck-at run, since the run holds the bypass off and reads the arrays
   either way.
2. Hold ``test_mode`` stable for at least four ``clk_acq`` cycles.
3. Raise ``bist_start``, with the command link kept idle and every answer
   sent around the edge. A level that is already high when ``rst_acq_n`` is
   released is not taken as a start.
4. Wait for ``bist_done`` to rise. It falls when the run starts.
5. Read ``bist_fail``, which is 1 when any macro failed. The fail map
   itself is in word 6 of the status packet.

A BIST run stops the capture writer, discards both captures and leaves the
twiddle table and the code spectrum invalid, so the processor loads both
tables again before the next search.

The comparators read each macro through its bypass muxes, so a fault on the
path from an array to its readers fails that macro's bit like a fault in the
array. The BIST, simulated on the netlists before and after the IR-drop ECO
in the record run of release 2.0, gave a fail map of 0 with ``test_bypass``
at 0 and at 1. It reported a stuck array bit, and a stuck-at fault on a mux
input from the array at each of the 16 macros.

8.3 Stuck-at patterns
---------------------

``make patterns`` writes the stuck-at pattern set of the delivered netlist
in STIL (IEEE 1450), with the fault list and the coverage report, and
``make patterns-sim`` applies every pattern to that netlist through the
chains in the simulator (``runs/test_patterns.rst``). The patterns are
build outputs of the release run and are not kept in the repository. The
set starts with the chain test, which loads each chain with a fixed word
and unloads it with no capture in between. A second load and unload with
the complement of that word follows where the generator's estimate shows
that it detects shift-path faults that the first leaves. Each later
pattern is one load, one capture with a single clock pulse and one unload,
overlapped with the next load.

The tester holds the ports as given in the table below. The other inputs
are the pattern's data in the capture and 0 while shifting.

============== ============ ============ ============ ====================
Port           Setup        Shift        Capture      Strobe
============== ============ ============ ============ ====================
test_mode      1            1            1            none
test_bypass    1            1            1            none
rst_acq_n      0, then 1    1            1            none
rst_fe_n       0, then 1    1            1            none
bist_start     0            0            0            none
scan_en        0            1            0            none
clk_acq        0            pulse        pulse or 0   none
clk_fe         0            pulse        0 or pulse   none
scan_in        0            chain data   pattern      none
data inputs    0            0            pattern      none
scan_out       none         none         none         every shift cycle
other outputs  none         none         none         capture, first cycle
============== ============ ============ ============ ====================

The setup takes two cycles with both clocks at 0. Both resets are low in
the first, which ``test_mode`` passes straight to the flip-flops, so that
the chain test starts with every flip-flop that has a reset at 0.

Both clocks are pulsed on every shift cycle, and a load takes as many shift
cycles as the longest chain holds (section 8.1), the shorter chains taking
leading fill bits. A capture pulses ``clk_acq`` or ``clk_fe`` alone, so
every path between the domains is captured with its launching domain held.
Every cycle lasts 50 ns, as the table below gives.

=================== ================ ================================
Event               Time in cycle    Notes
=================== ================ ================================
Inputs applied      0 ns             scan_en and data inputs included
Outputs strobed     15 ns            before the clock edge, X masked
Clock pulse         20 ns to 30 ns   return to zero
=================== ================ ================================

The SRAMs are black boxes to the pattern generator, so their arrays are
unknown. With ``test_bypass`` at 1 each read register at a macro takes the
macro's write data through the bypass mux, and each observation flop takes
the XOR of its macro port's address and enables, so the logic on both sides
of the macros is controlled and observed. The clock gates follow their
Liberty function, with ``scan_en`` as their test enable.

The set of release 1.4 has 486 patterns and takes
502,093 cycles, or 25.10 ms at 20 MHz. Its coverage of
single stuck-at faults on every pin of every standard cell, collapsed by
equivalence, is given in the table below beside that of release 1.3, which
had no test points.

======================== =========== =========== ======================== ===========
Class                    Release 1.3 Release 1.4 Release 1.4, uncollapsed Release 2.0
======================== =========== =========== ======================== ===========
Detected                 231,904     241,671     339,120                  240,259
Redundant                306         318         347                      275
Tied                     8,693       8,756       9,060                    8,620
Blocked by a macro       6,108       1,870       2,709                    2,123
Macro side of the bypass none        3,084       3,788                    3,045
Undetected               3,155       2,612       3,206                    1,802
Spare cells              none        5,520       6,486                    5,520
Total                    250,166     263,831     364,716                  261,644
======================== =========== =========== ======================== ===========

The test coverage counts the detected faults over all faults less the
redundant, tied and spare-cell ones, and the fault coverage over all faults
less the spare-cell ones. The faults on the macro side of the bypass (the
mux inputs from the arrays, the selects stuck at 1 and the buffers between
an observation tap and its macro pin) count against both, because the
patterns can't show them. The memory BIST of section 8.2 reads through the
mux inputs from the arrays and tests them. The selects stuck at 0 (984
faults) are counted as blocked by a macro, since neither the patterns nor
the BIST, which holds the select at 0 itself, can show them. The spare
cells have no function until a metal change connects them. The figures are
given in the table below.

============================== ============ ============ ============ ============= ============= =============
Figure                         Target       Release 1.3  Release 1.4  Release 1.4.1 Release 1.5   Release 2.0
============================== ============ ============ ============ ============= ============= =============
Test coverage                  at least 98% 96.16%       96.96%       97.18%        97.18%        97.18%
Fault coverage                 reported     92.70%       93.56%       93.76%        93.76%        93.81%
Faults shown by the chain test reported     60,983       62,386       62,913        62,923        61,677
============================== ============ ============ ============ ============= ============= =============

The set of release 2.0 is generated from its own netlist after the IR ECO
in the record run of release 2.0 (``make patterns``). It has 491 patterns,
498,392 cycles or 24.92 ms at 20 MHz, with chains of 1,010 flops, and
``make patterns-sim`` passed on it (``runs/grade_2_0.rst``). Its class
counts are those of the last column of the class table above, collapsed.

The set of release 1.5 was generated from the revision B netlist, in which
13 spare cells joined the logic (section 10). Their faults left the spare
class, 5,457 faults remain there, and the set has 509 patterns, 525,806
cycles or 26.29 ms at 20 MHz, with the longest chain unchanged at 1,028
flops.

Release 1.4.1 keeps the netlist, the layout and the pattern set of release
1.4. Its generator splits the unknown start values of a broken scan cell's
chain into cases while it judges the chain test, and counts a fault only
where every case shows a known difference, which shows 527 more faults of
the shift path. The tester's program is the same STIL file.

The faults that kept release 1.3 below 98% are set against release 1.4.1
in the table below, by cause. Only the shift faults differ from release
1.4, which left 2,186.

======================================== =========== ============= ===================================
Cause                                    Release 1.3 Release 1.4.1 Test point or method
======================================== =========== ============= ===================================
Macro read data unknown in capture       2,496       13            read-data bypass
Macro read data unknown while shifting   978         236           read-data bypass
Macro write data not observed            982         52            read-data bypass
Macro address and enables not observed   1,608       541           observation flops
Macro clock tree                         44          44            none, shown by the memory BIST
Shift faults not shown by the chain test 2,701       1,659         complement chain test, reset
                                                                   pulse, start values in cases
Search aborted or clock fault not shown  454         426           none
Bypass select held at 0                  none        984           none, shown by nothing
======================================== =========== ============= ===================================

The set leaves out transition and other delay faults, the macro arrays,
which the memory BIST of section 8.2 tests, and the faults on the macro
side of the bypass.

9. Hand-off views
=================

9.1 Files
---------

``make views`` writes the views of the delivered layout, the one after the
IR-drop ECO (stage ``10_eco``), into ``build/flow/views``, and ``make
signoff`` writes the same views. ``make views-before-eco`` writes those of
stage ``9_final``, the layout before the ECO, into
``build/flow/views-before-eco``. The views are given in the table below,
where MODE is ``func``, ``shift`` or ``capture`` and CORNER is one of the
corners of the second table. The SDC views have a fourth mode,
``func_116``, the functional mode of the 116.736 MHz grade. ``func`` is
that of the 131.072 MHz grade, and the two differ in the ``clk_acq``
period and in what follows from it (the half-period budgets of the test
ports and ``rst_acq_n``, the reset bound and the crossing bound).

=================== ================================ ========= =========
View                File                             Mode      Corner
=================== ================================ ========= =========
GDS                 acq_engine.gds                   all       all
LEF abstract        acq_engine.lef                   all       all
Netlist             acq_engine.v                     all       all
Scan chains         acq_engine.scan.txt              shift     all
Spare cells         acq_engine.spares.txt            all       all
SPEF                acq_engine.CORNER.spef           all       CORNER
SDC                 acq_engine.MODE.CORNER.sdc       MODE      CORNER
SDC, 116.736 MHz    acq_engine.func_116.CORNER.sdc   func      CORNER
Liberty model       acq_engine.MODE.CORNER.lib       MODE      CORNER
=================== ================================ ========= =========

The GDS, LEF, netlist, SPEF and Liberty models are those of the one layout
and serve both grades.

The corners name the kit's libraries in the table below.

========= ===================== =========================
Corner    Cells                 SRAMs
========= ===================== =========================
slow      slow_1p08V_125C       slow_1p08V_125C
typical   typ_1p20V_25C         typ_1p20V_25C
fast      fast_1p32V_m40C       fast_1p32V_m55C
========= ===================== =========================

The kit gives no SRAM timing at -40 C, so the fast corner takes the SRAMs'
fast view at -55 C. The GDS holds the layouts of the kit's cells and SRAMs
merged in, and the netlist holds the stitched scan chains. Each Liberty
model has the library name ``acq_engine_MODE_CORNER`` and the cell
``acq_engine``.

9.2 What the chip loads
-----------------------

The chip loads the files in the table below for each mode and corner that it
times, with the functional SDC of its grade (``func`` at 131.072 MHz,
``func_116`` at 116.736 MHz). Each SDC sets ``test_mode``, ``scan_en`` and
``test_bypass`` by case analysis, so the chip must hold them at the values
that the table of section 8.1 gives for the phase that the mode times
(function, scan shift or scan capture).

=========================== =================================================
Timing of the chip          Files of the block
=========================== =================================================
Flat, with the netlist      acq_engine.v, acq_engine.CORNER.spef, and
                            acq_engine.MODE.CORNER.sdc for the block's own
                            constraints
With the block as a model   acq_engine.lef and acq_engine.MODE.CORNER.lib
Chip-level test             acq_engine.scan.txt, with the shift and capture
                            mode files
=========================== =================================================

9.3 Constraint views
--------------------

Each SDC view is written from an OpenROAD timing session of the delivered
layout at its corner, with that corner's SPEF, by reading the mode's
constraints of ``constraints/`` and writing them back. The ``func`` and
``func_116`` views are both written from ``constraints/func.sdc``, with the
grade set to 131.072 MHz and 116.736 MHz, and the first line of each names
its grade. Clocks are
propagated, the port budgets of section 6 stand as numbers, the driving
cell, load, case analysis, derates and exceptions are plain SDC commands,
and no file is sourced. A budget counts from the clock arrival at one
named register clock pin, the one nearest the mean arrival of its clock at
that corner. That register differs between corners, so each corner has
its own file. In the release run of 1.1 the named pins were those that
sign-off picked in each mode and corner.

The capture view (``acq_engine.capture.CORNER.sdc``) is written in the same
way from ``constraints/capture.sdc``. It holds ``test_mode`` and
``test_bypass`` at 1 and ``scan_en`` at 0, the shift clocks of 50 ns on
both clock ports, half the period outside on every port, and the reset and
crossing bounds of section 6.2. The layout flow also reads
``constraints/repair_bypass.sdc`` in its repair, to repair the bypass paths
for hold at the functional clock. That file steers the repair alone and is
in no view.

``make views-sdc-check`` reads each view in a session that has not loaded the
clock arrival helper, and stops on any ``source`` command and on any object
query that matches nothing in the netlist. It then times the delivered netlist
with the view and, in another session, with the project's constraints, and
requires the same worst setup and hold slack, the same count of unconstrained
endpoints and the same worst slack at every port, within 1 ps, for the four
modes of the SDC views. ``make views-sdc-check-fault`` shows it failing on a
view that sources the helper, a view whose reference pin is not in the
netlist, and a view with the late input delay of ``cmd_tvalid`` 0.1 ns larger.

9.4 Timing models
-----------------

The models are written by the place-and-route tool, one mode and corner a
session, from the mode's constraints without their input driver, which the
model would otherwise count into every arc. ``make views-check`` times the
flat routed design and each model in a wrapper with the same constraints,
and requires every port path to agree within 25 ps. Its fault target makes
one clock-to-output arc 0.1 ns later in the slow model of each mode, and
hands off a shift model under the functional name. Two limits of the
models are given below.

* A reset is bounded by ``set_max_delay -ignore_clock_latency`` (section
  6.1), which a Liberty setup arc can't express, because the arc counts
  from the clock pin and contains the capture clock latency. The models'
  reset arcs are therefore not compared, and at the slow corner they are
  2.3 to 5.1 ns more lenient than the bound. The chip must take the reset
  bounds from the SDC views, or time the resets flat.
* The kit's scan flop checks its data pin whatever the scan enable, so the
  shift models keep the functional data paths to the flops. These checks
  pass by about 22 ns in the 50 ns shift period and are pessimistic only.

The capture models carry the port arcs of the capture mode. The bypass
paths run between registers inside the block, so they are in no model and
are timed by the block's own sign-off.

9.5 Scan chain view
-------------------

``acq_engine.scan.txt`` is written by ``checks/scan_netlist.py`` from the
delivered netlist, whose SHA-256 it records. Each chain is one section with
its scan-in and scan-out ports, its clock port, its length and its
polarity, followed by its flops in shift order from the scan-in port, each
with the output pin that drives the chain on and its polarity. A chain
shifts one bit on each rising edge of its clock port while ``test_mode``
and ``scan_en`` are held at 1. The scan shift simulation of the netlist
takes every chain's order and length from this file and compares each
listed flop on every shift, so a wrong view fails it.

9.6 DRC and fill
----------------

Sign-off ran the kit's KLayout rule decks on the block's GDS in every run,
without waivers, with the SRAMs as black boxes: the main front-end and
back-end rules and the well rules. A release run of over 10,000 cells
leaves out the kit's extra rules, as the release runs of 1.0 and 1.1 did.
Those rules ran in runs 19 and 20, on the layout of releases 1.0 to 1.3,
in runs 34 and 35, the record run of release 1.4, on both its layouts,
and in runs 54 to 57, the record run of release 2.0, on both its layouts,
and raised no marker. The density rules were run in no run,
because the block's GDS carries no fill. It holds the kit's filler cells
in the rows and no shape on any fill layer. The chip must place its metal,
poly and active fill over the block's area and run the kit's density rules
on the whole die. The block's SPEF contains no fill, so the chip must
extract its fill over the block, or allow for it, when it times the
block's nets.

9.7 Spare cells
---------------

The block holds 69 clusters of spare cells, 828 cells in all, for later
changes in the metal layers alone. The clusters stand in 22 columns along
the band between the macro rows, so every standard cell lies within 150 um
of one (design specification, section 6.5). Each cluster holds one
inverter, two-input NAND, NOR, AND, OR and XOR gates, a 2-to-1 mux, an
AOI21, an OAI21 and a buffer, and two scan flops with reset. Every input is
tied low through one of the cluster's four tie cells, and every output is
left open. The gates are fixed in place and the flops are
not. No spare flop is on a scan chain or a clock tree. The instance names
start with ``spare_``.

``acq_engine.spares.txt`` lists every spare cell, one a line, with the
fields in the table below.

============= ==========================================================
Field         Content
============= ==========================================================
instance      instance name, starting with ``spare_``
cell          kit cell
location      placed location of the cell
orientation   placed orientation of the cell
status        placement status, fixed for the gates
tie net       net of the tie cell that holds the cell's inputs low
============= ==========================================================

A metal-only change keeps the placement and the base layers and alters
Metal1 to Metal5 and their vias alone. It proceeds as follows, as it was
carried out for revision B in release 1.5 (section 10).

1. Take from the view the spare cells nearest to the logic that changes,
   with a flop only where a register is needed, and list each pin with its
   net and purpose.
2. Disconnect each input that the change uses from its tie net, and wire
   it and the cell's output to their new nets in the metal layers.
3. Wire a spare flop's clock from a leaf of its domain's ungated register
   tree beside the registers that it talks to, its reset from the domain's
   reset tree, and stitch its scan pins between two chain neighbours on the
   same leaf. Keep every leaf within the fanout limit of eight.
4. Prove the changed netlist equal to the new RTL, reroute the touched nets
   alone, extract, time all three modes at every corner, and run DRC and
   LVS again.
5. Generate the stuck-at patterns again, since the cells brought into use
   leave the spare-cell class and join the coverage.

Unused spare cells stay tied, so they draw only leakage and never switch.

10. Release 2.0 and revision B
==============================

Release 2.0 is a new layout of the block, closed at 131.072 MHz and signed
off at 131.072 MHz and at 116.736 MHz (design specification, section 10).
Its function is that of revision B, the delivered layout of release 1.5. It
has the clip flag of SEARCH_RESULT word 4 bit 17 and reads version 0x0101
in STATUS word 0 (interface specification, section 13), and every other
port and packet stays as in revision A.

The outline, the pin names, layers and positions, the use of the layers
and the supply taps are those of release 1.5, so the chip's floorplan and
its signal routing to the block stay. ``make lef-pins`` holds the LEF of
release 2.0 to the pin table of release 1.5 in every sign-off run. The
cells are placed and routed anew, so every mask of the block changes.

Release 2.0 replaces release 1.5 only in a chip whose supply connections
and grid are sized to the figures of section 4 for the grade that it runs.
At 131.072 MHz that means the TopMetal2 widths of section 4.1, four of
which must be wider than in the 1.5 table, and a chip grid that holds 4.8 mV to
each tap at the 131.072 MHz currents (section 4.2). The chip must also
load the functional SDC of its grade (section 9) and hold each reset low
for the minimum of section 7 at its clock.

In release 1.5 revision B was made on the 1.4 layout in Metal1 to Metal5
and their vias alone, by the procedure of section 9.7. It took 13 of the
828 spare cells, one of them a scan flop for the flag. The change, its
checks and its figures are recorded in ``runs/revision_b.rst``, and
release 1.5 stays buildable at commit ``af2d7fa``. In release 2.0 the flag is an
ordinary register of the RTL on a ``clk_acq`` chain, so all 69
clusters and 828 spare cells are free again, and ``acq_engine.spares.txt``
lists none in use. The chains hold 7,278 flops, 1,010 in each ``clk_acq``
chain (section 8.1).

11. Open items
==============

The points below are not settled by any run or check of the block.

* The block's shares of the drop limit in section 4.2 are held by the
  table of these notes alone. Sign-off judges the block against the whole
  limit of 1.6%.
* Current density is judged at the average current alone, on the grid and
  the clock nets. Peak and RMS currents, self-heating and the other signal
  nets are not judged, and the limits at 125 C rest on an assumed
  temperature model (section 4.4).
* Only orientation N has been timed and checked.
* The reset bounds are not in the timing models (section 9.4).
* The kit's extra DRC rules run in the record runs and not in the release
  runs, and the density rules in no run (section 9.6).
* The stuck-at set reaches 97.18% test coverage by the patterns alone,
  against the target of 98% (section 8.3). The faults on the macro side of
  the bypass muxes are left to the memory BIST, which tests the mux inputs
  from the arrays and the selects stuck at 1 but not the selects stuck at
  0, and transition faults have no patterns.
* The spare cells served one metal-only change, revision B in release 1.5,
  which needed no route buffers. A change that must cross the band has not
  been tried, and none has been tried on the release 2.0 layout.
* No absolute MTBF of the synchronizers is given, because the kit has no
  metastability data for its flops (section 5.1).
* The virus power rose about 2% from 116.736 MHz to 131.072 MHz, where the
  plan expected 12%, and the cause has not been traced. The currents and
  drops of section 4 at 131.072 MHz may therefore be understated by up to
  about 8%, and section 4.1 gives the tap connections for currents in
  proportion to the clock as well.
