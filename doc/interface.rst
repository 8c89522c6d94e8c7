..
   ==========================================================================
   interface.rst : ports, packets, registers and arithmetic of acq_engine
   ==========================================================================

===========================================
SAPELO-ACQ acquisition engine: interface
===========================================

1. Description
==============

The ``acq_engine`` block searches a 4 ms capture of 2-bit I/Q samples for a
GNSS signal. For each Doppler bin it wipes the carrier from 1 ms blocks of
2,048 samples, correlates each block with a code by a 2,048-point FFT, a
product with the conjugate code spectrum and an inverse FFT, and adds the
squared magnitudes into a grid of 2,048 delays. It reports the best delay,
the best bin and the ratio of the peak to the runner-up, and flags a search
in which a grid sum was clipped. In monitor mode it builds the power
spectrum of the unwiped samples and flags the bins that stand above a
programmed multiple of the mean.

Samples arrive on the sample port in the ``clk_fe`` domain. Commands and
results travel as packets on two 32-bit AXI4-Stream links in the ``clk_acq``
domain. Everything in this document but two clears of the clip flag (10.8)
is seen at the ports, and is enough to build a testbench from.

2. Ports
========

The block has the ports in the table below. Directions are seen from the
block.

============== ===== ====== ============= ======================================
Port           Dir   Width  Clock         Function
============== ===== ====== ============= ======================================
clk_acq        in    1                    main clock (section 3.1)
rst_acq_n      in    1      async         reset of the ``clk_acq`` domain
cmd_tdata      in    32     clk_acq       command link data
cmd_tvalid     in    1      clk_acq       command link valid
cmd_tlast      in    1      clk_acq       last word of a command packet
cmd_tready     out   1      clk_acq       command link ready
rsp_tdata      out   32     clk_acq       response link data
rsp_tvalid     out   1      clk_acq       response link valid
rsp_tlast      out   1      clk_acq       last word of a response packet
rsp_tready     in    1      clk_acq       response link ready
clk_fe         in    1                    front-end clock, 16.384 MHz
rst_fe_n       in    1      async         reset of the ``clk_fe`` domain
fe_i           in    2      clk_fe        in-phase sample, sign and magnitude
fe_q           in    2      clk_fe        quadrature sample, sign and magnitude
fe_valid       in    1      clk_fe        sample present
test_mode      in    1      static        test mode
scan_en        in    1      static        scan shift enable
test_bypass    in    1      static        macro read-data bypass (stuck-at test)
scan_in        in    8      clk_acq/fe    scan chain inputs
scan_out       out   8      clk_acq/fe    scan chain outputs
bist_start     in    1      clk_acq       start memory BIST (test mode only)
bist_done      out   1      clk_acq       memory BIST finished
bist_fail      out   1      clk_acq       memory BIST found a fault
============== ===== ====== ============= ======================================

Scan chain 7 holds the ``clk_fe`` registers and is shifted by ``clk_fe``.
Chains 0 to 6 are shifted by ``clk_acq``. In functional mode ``test_mode``,
``scan_en`` and ``test_bypass`` are 0 and ``scan_out`` is not specified.
While ``test_mode`` is 1 the reset pins drive the flip-flops directly,
bypassing the reset synchronizers, so both resets must be held high during
a shift.

``test_bypass`` is 1 during stuck-at test, in both shift and capture, and 0
in functional mode. A BIST run gives the same result with it at 0 or 1. It
passes through no synchronizer, so it must be steady while the clocks run
and may change only between test phases. Its effect on the macros' read
data is given in section 2.1.

2.1 Read-data bypass
--------------------

Every macro data output that the logic reads passes through a 2-to-1 mux,
whose select is ``test_bypass`` AND NOT the run flag of the memory BIST,
which is high during a BIST run (section 11). With the select at 0 the
output of the array is read. With the select at 1 each read returns, in
place of the stored word, the word on that macro's write data pins in the
access cycle. That is the write data of port A on a single-port macro and
of port B on a two-port macro, for the outputs of both ports. Writes are
not affected, so the arrays keep their contents. The outcome of each
combination is given in the table below.

============== ================ ===============================================
test_bypass    Activity         Outcome
============== ================ ===============================================
0              any              every read returns the stored word
1              BIST run         every read returns the stored word, and the
                                fail map is the one that test_bypass at 0
                                gives (section 11)
1              any other        every read returns the write data (test
                                mode only)
============== ================ ===============================================

``test_bypass`` must be 0 whenever ``test_mode`` is 0. With it at 1 in
functional mode the words of SEARCH_RESULT, MONITOR_RESULT and GRID_DATA
are not specified. Packet framing, the registers, the status packet, table
loads and BIST results are not affected.

3. Clocks and resets
====================

3.1 Clocks
----------

The two clocks are asynchronous to each other. The limits are given in the
table below.

========== ============ ============ ==========================================
Clock      Frequency    Period       Notes
========== ============ ============ ==========================================
clk_acq    116.736 MHz  8.566 ns     57 times the sample rate of 2.048 Msps;
                                     may run slower than its grade, but at
                                     least twice the frequency of ``clk_fe``
clk_acq    131.072 MHz  7.629 ns     fast grade, 64 times the sample rate;
                                     may run slower than its grade, but at
                                     least twice the frequency of ``clk_fe``
clk_fe     16.384 MHz   61.035 ns    may run slower, never faster
========== ============ ============ ==========================================

Every cycle count of this document holds at both grades of ``clk_acq``.

In scan shift and capture both clocks are driven at 20 MHz by the tester.

3.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and
released synchronously inside the block. The minimum assertion lengths are
given in the table below. They cover the reset synchronizers and the
handshake that clears both sides of the sample FIFO.

=========== ====================== ==========================================
Reset       Minimum low time       Clock that must run during and after it
=========== ====================== ==========================================
rst_acq_n   3 ``clk_acq`` periods  ``clk_acq`` and ``clk_fe``
rst_fe_n    3 ``clk_fe`` periods   ``clk_fe`` and ``clk_acq``
=========== ====================== ==========================================

Both resets may be asserted together, in any order and at any time relative
to either clock. A reset of one domain alone has the effects below.

``rst_acq_n`` alone

* ``cmd_tready``, ``rsp_tvalid``, ``rsp_tlast`` and ``bist_done`` go low
  while the reset is low. A response packet in flight is cut short.
  ``cmd_tready`` rises within four ``clk_acq`` cycles after the release of
  ``rst_acq_n``.
* Every register of section 7 returns to its reset value. The twiddle table
  and the code spectrum are marked invalid (their contents stay but are not
  used until they are loaded again). Both captures are discarded. A search,
  a monitor run or a BIST run in progress is abandoned without a result.
* The sample FIFO is cleared on both sides through a handshake. Samples that
  arrive during the handshake are not stored, but the sample count of
  section 8.2 goes on counting them.
* After release the engine sends the status packet of section 6.2 twice, and
  discards the first command packet (section 4.3).

``rst_fe_n`` alone

* The sample port accepts no sample while the reset is low.
* The sample count restarts at 0 with the first sample after release.
* The sample FIFO is cleared on both sides while the reset is low. A capture
  that is being filled is discarded (its buffer becomes EMPTY when the reset
  is asserted), and filling starts again from the first sample after the
  release, which is sample 0 and is stored. Complete captures, the tables,
  the registers and a search or monitor run in progress are not affected.

No port accepts a transfer while the logic behind it is in reset, and none
accepts one before the first rising edge of its clock after the release.

4. Packet links
===============

4.1 Framing
-----------

Both links follow AXI4-Stream. A word moves on a rising edge of ``clk_acq``
when ``tvalid`` and ``tready`` are both high. A packet is a header word
followed by its payload words, and ends with the word on which ``tlast`` is
high. The header has the fields below.

======= ========= =============================================================
Bits    Field     Value
======= ========= =============================================================
31:24   marker    0xA5
23:16   opcode    section 5 for commands, section 6 for responses
15:0    length    number of payload words after the header
======= ========= =============================================================

The block sends every response with ``tlast`` on its last word and keeps
``rsp_tvalid`` high from the header to the last word of a packet once it has
started it. ``rsp_tdata`` and ``rsp_tlast`` are held while ``rsp_tvalid`` is
high and ``rsp_tready`` is low.

4.2 Command rules
-----------------

A command acts only when its ``tlast`` arrives on the word that its length
field names and that length is the one that section 5 gives for its opcode.
Every other packet is discarded up to and including its ``tlast`` and is
answered by exactly one error packet (section 6.6), sent after that
``tlast``. The error codes are listed below.

===== ============== ===========================================================
Code  Name           Packet
===== ============== ===========================================================
1     BAD_MARKER     the first word's marker is not 0xA5
2     BAD_LENGTH     the length field differs from the opcode's, or ``tlast``
                     came before or after the stated length
3     BAD_OPCODE     the opcode is not in section 5
4     BUSY           the command is refused in the present state (section 9)
5     NO_TABLE       a search or monitor run needs a table that is invalid
6     BAD_ARGUMENT   a field of the payload is out of range
7     RESYNC         the first packet after the release of ``rst_acq_n``
===== ============== ===========================================================

Where several apply, the lowest code is given, except that RESYNC takes
precedence over all others. A payload word is never taken as a header: the
parser looks for a header only in the word after a ``tlast``.

``cmd_tready`` is high in every cycle outside reset, except after a
command has ended while the response to the one before it is still waiting
(section 6.1). Table loads and all other commands are taken at one word a
cycle. The parser never waits for a search, a monitor run or BIST.

4.3 After a reset
-----------------

After ``rst_acq_n`` is released the parser discards every word up to and
including the first ``tlast`` and answers that packet with error RESYNC,
whatever it holds. A command cut by the reset, or a fragment of one, can
therefore never act. The processor sends any short packet (a STATUS command
serves) after it sees the status packet of section 6.2, and then resumes.

The status packet is longer than any other response and is sent twice after
each release of ``rst_acq_n``. A response cut by the reset followed by the
first status packet is longer than the cut response's length field states,
so the processor discards it, and the second status packet arrives intact.

5. Commands
===========

The opcodes and their payload lengths are in the table below. Section 9
says in which states each is accepted.

======= =============== ======= ==============================================
Opcode  Name            Length  Response
======= =============== ======= ==============================================
0x01    STATUS          0       STATUS (0x81)
0x02    SET_REG         2       ACK (0x82)
0x03    GET_REG         1       REG_VALUE (0x83)
0x10    LOAD_TWIDDLE    256     ACK (0x82) after the last word
0x11    LOAD_CODE       2048    ACK (0x82) after the last word
0x20    SEARCH          3       SEARCH_RESULT (0x90) when the search ends
0x21    MONITOR         1       MONITOR_RESULT (0x91) when the run ends
0x22    READ_GRID       1       GRID_DATA (0x93)
0x30    BIST            0       BIST_RESULT (0x92) when BIST ends
======= =============== ======= ==============================================

5.1 SET_REG and GET_REG
-----------------------

Payload word 0 holds the register address (section 7) in bits 3:0, and bits
31:4 must be 0. SET_REG writes payload word 1 to the register. An address
with no register gives BAD_ARGUMENT. Bits that a register does not hold are
ignored on write and read as 0.

5.2 LOAD_TWIDDLE
----------------

Payload word ``m - 1`` (m = 1 to 256) holds twiddle ``k = m`` of the
2,048-point transform: ``cos(2 pi m / 2048)`` in bits 31:16 and
``sin(2 pi m / 2048)`` in bits 15:0, each as an unsigned fraction of
32,768 below 32,768 (bit 15 of each half must be 0 and is ignored). The table that section 10.3 assumes has
``C[m] = min(32767, floor(32768 cos(2 pi m / 2048) + 0.5))`` and the same
for ``S[m]`` with sin. Both butterflies' copies are written together.

5.3 LOAD_CODE
-------------

Payload word ``p`` (p = 0 to 2,047) holds the conjugate code spectrum point
that multiplies the forward transform's memory address ``p``, which is the
frequency bin ``bitrev11(p)``: real part in bits 31:16 and imaginary part
in bits 15:0, each a 16-bit two's complement fraction of 32,768.

5.4 Table validity
------------------

A load that is accepted marks its table invalid at its header, writes each
word as it arrives, and marks the table valid only when ``tlast`` arrives on
the last word. A load cut short, too long or cut by ``rst_acq_n`` leaves the
table invalid. A load that is refused (BUSY, or BAD_LENGTH found at the
header, a ``tlast`` on the header included) leaves the table and its
validity unchanged. BIST leaves both tables invalid. ``rst_acq_n`` marks
both invalid.

5.5 SEARCH
----------

The payload is given below.

====== ======= ================================================================
Word   Bits    Field
====== ======= ================================================================
0      31:0    first frequency word ``F0`` (two's complement)
1      31:0    frequency step ``dF`` (two's complement)
2      7:0     number of Doppler bins ``NB``, 1 to 255
2      10:8    number of blocks ``NK``, 1 to 4
2      31:11   must be 0
====== ======= ================================================================

Bin ``j`` uses the frequency word ``F0 + j dF`` modulo 2^32. A frequency
word is the Doppler and IF offset in units of ``2.048 MHz / 2^32``. A value
of ``NB`` or ``NK`` out of range, or bits 31:11 not 0, gives BAD_ARGUMENT.
Both tables must be valid, else NO_TABLE. The search takes the ready
capture (section 8.3), or waits for the next one to complete. With no
ready capture and CAPTURE_CTRL at 0 the command is refused with BUSY.

5.6 MONITOR
-----------

Payload word 0 holds ``NK`` (1 to 4) in bits 2:0, and bits 31:3 must be 0.
The twiddle table must be valid, else NO_TABLE. The run takes the ready
capture as a search does, and is refused with BUSY in the same case.

5.7 READ_GRID
-------------

Payload word 0 holds a first index ``d0`` in bits 10:0, and bits 31:11
must be 0. The answer holds the grid values at indices ``d0`` to
``d0 + 15`` modulo 2,048. After a search the grid holds the last bin that
was searched, by delay. After a monitor run it holds the power spectrum,
by bin. After a reset or BIST its contents are not specified.

5.8 BIST
--------

Runs the March test of section 11 and answers with BIST_RESULT.

6. Responses
============

6.1 Order
---------

Responses to commands (STATUS, ACK, REG_VALUE and error packets) are sent
in the order of the commands. SEARCH_RESULT, MONITOR_RESULT and BIST_RESULT
are sent when their run ends. The order between such a result and the
responses to commands that arrived while the run was going on is free, but
a packet is never interleaved with another. The status packets after a
reset come before any other response.

The block holds at most one command response waiting for the response
link, and a response counts as sent when its last word has moved. The
command link has a two-word input buffer. When a command ends while a
response is still waiting, that command is held in the buffer and
``cmd_tready`` falls within two words, until the waiting response has been
sent. This happens when the far end holds ``rsp_tready`` low, or when short
commands with long answers (STATUS) follow each other closely.

6.2 STATUS (0x81)
-----------------

The status packet has 20 payload words, more than any other response. It
answers the STATUS command and is sent twice after each release of
``rst_acq_n``. Its words are given in the table below.

====== ======= ================================================================
Word   Bits    Field
====== ======= ================================================================
0      31:16   block identifier 0x5A01
0      15:0    version 0x0101 (section 13)
1      1:0     activity: 0 idle, 1 search, 2 monitor, 3 BIST
1      2       twiddle table valid
1      3       code spectrum valid
1      5:4     capture buffer 0 state (section 8.3)
1      7:6     capture buffer 1 state
1      8       sent after a reset (1) or on request (0)
2      31:0    sample count of the last sample taken from the FIFO, 0 until a
               sample has been taken after the release of ``rst_acq_n``
3      31:0    samples dropped since the release of ``rst_acq_n`` because no
               capture buffer was free
4      31:0    sample count at the first sample of the ready capture, 0 while
               no buffer is READY
5      31:0    error packets sent since reset
6      15:0    fail map of the last BIST run (section 11)
6      16      a BIST run has ended since reset
7-10   31:0    registers 0 to 3 of section 7
11-19  31:0    0
====== ======= ================================================================

Each word is read as it is sent, so a packet that waits on the link can
show the effect of a later command.

6.3 ACK (0x82) and REG_VALUE (0x83)
-----------------------------------

ACK has one payload word, the header of the command that it answers.
REG_VALUE has two, the address and the value.

6.4 SEARCH_RESULT (0x90)
------------------------

The search result has 8 payload words, given below.

====== ======= ================================================================
Word   Bits    Field
====== ======= ================================================================
0      10:0    best delay ``D`` (section 10.6)
1      7:0     bin ``J`` of the best delay
2      31:0    peak power ``P1``, the grid value at ``D`` in bin ``J``
3      31:0    runner-up power ``P2`` in bin ``J``
4      15:0    ratio ``P1 / P2`` as an unsigned 8.8 number
4      16      runner-up is zero (the ratio then reads 0xFFFF)
4      17      clip flag: a grid sum of this search was clipped (10.8)
5      31:0    sample count at the first sample of the capture searched
6      31:0    frequency word of bin ``J``
7      31:0    ``clk_acq`` cycles from the start of the first bin to the end
               of the last bin's peak search
====== ======= ================================================================

6.5 MONITOR_RESULT (0x91), BIST_RESULT (0x92) and GRID_DATA (0x93)
-------------------------------------------------------------------

The monitor result has 18 payload words: word 0 is the mean power ``M``,
word 1 the number of flagged bins, and words 2 to 17 hold up to eight
flagged bins in increasing bin order as pairs (bin index in bits 10:0, then
its power). Unused pairs read 0xFFFFFFFF and 0. The BIST result has one
payload word, the fail map in bits 15:0. GRID_DATA has 17 payload words:
``d0``, then the 16 grid values.

6.6 ERROR (0xE0)
----------------

An error packet has two payload words: the error code of section 4.2, and
the first word of the packet that it answers.

7. Registers
============

The registers are written by SET_REG and read by GET_REG. Their reset
values are given in the table below.

======= =============== ====== ======== ======================================
Address Name            Bits   Reset    Function
======= =============== ====== ======== ======================================
0       CAPTURE_CTRL    0      0        1 lets the capture writer fill buffers
1       EXCLUSION       10:0   2        half-width ``W`` of the runner-up window
2       IFFT_SCALE      10:0   0x554    bit ``s`` halves stage ``s`` of the
                                        inverse transform
3       THRESHOLD       7:0    0x80     monitor flag threshold, unsigned 4.4
======= =============== ====== ======== ======================================

8. Sample port and captures
===========================

8.1 Samples
-----------

A sample is taken on each rising edge of ``clk_fe`` at which ``fe_valid`` is
high and ``rst_fe_n`` has been released. Samples are taken from the first
rising edge of ``clk_fe`` after the release of ``rst_fe_n`` on. In normal
operation a sample arrives in every eighth cycle (2.048 Msps). The block
accepts one in every cycle. Each of ``fe_i`` and ``fe_q`` is in sign and
magnitude form: bit 1 is the sign (1 for negative) and bit 0 the magnitude
(0 for 1, 1 for 3), so the values are +1, +3, -1 and -3.

8.2 Sample count
----------------

Every sample taken is numbered by a 32-bit count that starts at 0 with the
first sample after the release of ``rst_fe_n`` and wraps. Samples that are
later dropped (section 8.3) or lost in a FIFO reset are numbered too.

8.3 Capture buffers
-------------------

The capture store holds two captures of 8,192 consecutive samples (4 ms)
each. Each buffer is in one of the states below.

====== =========== ===========================================================
Code   State       Meaning
====== =========== ===========================================================
0      EMPTY       free
1      FILLING     the writer is storing samples into it
2      READY       complete and not yet searched
3      BUSY        being searched or monitored
====== =========== ===========================================================

While CAPTURE_CTRL is 1 the writer fills an EMPTY buffer, buffer 0 first
when both are EMPTY, from the next sample. A capture is 8,192 samples with
consecutive sample counts. If the FIFO is reset, or a sample count does not
follow the one before, the filling buffer starts again. When a buffer is
full it becomes READY, and a READY buffer that was already there becomes
EMPTY, so the READY capture is always the newest. If no buffer is EMPTY the
writer drops the sample and counts it in status word 3. Clearing
CAPTURE_CTRL empties a FILLING buffer, and while CAPTURE_CTRL is 0 samples
are discarded without being counted, apart from a BIST run (section 11).

A search or monitor run takes the READY buffer and marks it BUSY. With no
READY buffer it waits until one completes (section 5.5). When the run's
last peak search or monitor pass ends, before its result is sent, the
buffer becomes EMPTY.

9. Acceptance and contention
============================

Commands are accepted or refused by the engine's activity, as given in the
table below. A refused command is answered by BUSY and has no effect.

=============== ======= =========== ============ =========================
Command         Idle    Search or   BIST         Table load in progress
                        monitor
=============== ======= =========== ============ =========================
STATUS          yes     yes         yes          not possible
GET_REG         yes     yes         yes          not possible
SET_REG         yes     BUSY        BUSY         not possible
LOAD_TWIDDLE    yes     BUSY        BUSY         not possible
LOAD_CODE       yes     BUSY        BUSY         not possible
SEARCH          yes     BUSY        BUSY         not possible
MONITOR         yes     BUSY        BUSY         not possible
READ_GRID       yes     BUSY        BUSY         not possible
BIST            yes     BUSY        BUSY         not possible
=============== ======= =========== ============ =========================

A load occupies the command link until its ``tlast``, so no other command
can meet it. ``bist_start`` is ignored unless the engine is idle, no load is
in progress, no GRID_DATA answer is waiting or being sent, and no command
acts in the same cycle. The other places where requests meet one resource
are listed below with their outcome.

* Read and write of one address of a two-port bank in one cycle: never
  scheduled. The FFT sequencer and the grid accumulator keep them apart.
* Grid reads by the peak finder and grid writes of the next bin: the peak
  search of bin ``j`` ends before the magnitude phase of bin ``j + 1``
  starts. The sequencer waits for it if needed.
* A capture that fills while the other is searched: section 8.3. Samples
  beyond the free buffers are dropped and counted.
* A search result and a command response ready together: section 6.1.
* The stored word and the write data at a macro's read-data bypass: the
  stored word is read while ``test_bypass`` is 0 and during every BIST
  run, and the write data otherwise (section 2.1).

10. Arithmetic
==============

The testbench's reference model follows this section bit for bit. Integer
division rounds toward minus infinity (floor) everywhere. ``sat16(x)``
clamps ``x`` to -32,768 to 32,767.

10.1 Carrier wipe
-----------------

For bin ``j`` with frequency word ``F``, sample ``n`` of the capture
(``n = 2048 b + i`` for block ``b``) has phase
``phi = (F n) mod 2^32`` and table index ``t = phi >> 26``. The wipe tables
are ``c[t] = round(4095 cos(2 pi t / 64))`` and
``s[t] = round(4095 sin(2 pi t / 64))``, rounded half away from zero. With
sample values ``I`` and ``Q``, the wiped point is
``x = (I c[t] + Q s[t]) + j (Q c[t] - I s[t])``. A monitor run uses
``F = 0``.

10.2 Forward transform
----------------------

The forward transform is a radix-2 decimation in frequency on points in
natural order, in place, with 11 stages. In stage ``s`` (0 to 10) the span
is ``h = 1024 >> s``. For every ``g`` that is a multiple of ``2h`` and every
``i`` below ``h``, with ``a = x[g + i]``, ``b = x[g + i + h]`` and
``k = i << s``:

* ``x[g + i] = ((a + b) + 1) >> 1``, per component, which always fits;
* ``d = sat16(((a - b) + 1) >> 1)``, per component;
* ``x[g + i + h] = mult(d, k)``.

The result at memory address ``p`` is frequency bin ``bitrev11(p)``.

10.3 Twiddle multiplication
---------------------------

``mult(d, k)`` multiplies by ``W^k = c - j s`` for ``0 <= k <= 1023``. The
pair ``(c, s)`` comes from the loaded table by octant, with ``C[0] = 32768``
and ``S[0] = 0`` (exact, not stored):

============== =========== ===========
k              c           s
============== =========== ===========
0 to 256       C[k]        S[k]
257 to 512     S[512-k]    C[512-k]
513 to 768     -S[k-512]   C[k-512]
769 to 1023    -C[1024-k]  S[1024-k]
============== =========== ===========

The product is ``re = sat16((dr c + di s + 16384) >> 15)`` and
``im = sat16((di c - dr s + 16384) >> 15)``. When ``c`` or ``s`` is
0 or 32,768 this is exact, so those twiddles need no multiplier.
The inverse transform uses ``conj(W^k) = c + j s``: ``re = sat16((dr c -
di s + 16384) >> 15)`` and ``im = sat16((di c + dr s + 16384) >> 15)``.

10.4 Product
------------

Each forward result ``X[p]`` is multiplied by the loaded code point
``G[p] = gr + j gi``: ``re = sat16((Xr gr - Xi gi + 16384) >> 15)`` and
``im = sat16((Xr gi + Xi gr + 16384) >> 15)``.

10.5 Inverse transform and magnitude
------------------------------------

The inverse transform is a radix-2 decimation in time on the product in
memory order, in place, with 11 stages. In stage ``s`` the span is
``h = 1 << s``. For every ``g`` that is a multiple of ``2h`` and every
``i`` below ``h``, with ``a = y[g + i]``, ``b = y[g + i + h]``,
``k = i << (10 - s)`` and ``t = multc(b, k)`` (the conjugate twiddle of
10.3), per component:

* if bit ``s`` of IFFT_SCALE is 1: ``y[g + i] = (a + t + 1) >> 1`` and
  ``y[g + i + h] = sat16((a - t + 1) >> 1)``;
* otherwise ``y[g + i] = sat16(a + t)`` and ``y[g + i + h] = sat16(a - t)``.

The result ``y[d]`` is the correlation at delay ``d`` in natural order. Its
power ``yr^2 + yi^2`` is an unsigned 32-bit number. Block 0 of a bin writes
the power into the grid and each later block adds to it, saturating at
2^32 - 1. A sum that saturates is clipped (10.8).

10.6 Peak finder
----------------

After the last block of bin ``j`` the grid ``G`` is searched. The peak
``D`` is the lowest delay that holds the largest value ``P1``. The
runner-up ``P2`` is the largest value at delays whose circular distance
``min(|d - D|, 2048 - |d - D|)`` from ``D`` exceeds the half-width ``W``
of register EXCLUSION, or 0 if there is none. So with ``W = 2`` the delays
``D - 2`` to ``D + 2`` modulo 2,048 are left out. The search result
reports the bin with the largest ``P1``, the lowest ``j`` on a tie. The
ratio is ``min(65535, floor(256 P1 / P2))``, and 0xFFFF with the zero flag
when ``P2`` is 0.

10.7 Monitor
------------

A monitor run transforms ``NK`` blocks with ``F = 0`` (10.1, 10.2) and
adds the power of each forward result ``X[p]`` into the grid at bin
``bitrev11(p)``, as 10.5 adds delays. The mean is
``M = floor(sum / 2048)`` over the 2,048 bins. Bin ``k`` is flagged when
``16 G[k] > T M``, where ``T`` is register THRESHOLD.

10.8 Clip flag
--------------

A grid sum of 10.5 is clipped when the sum of the stored value and the
power exceeds 2^32 - 1, so that 2^32 - 1 is written. Only a later block of
a bin adds to a stored value, so a one-block search never clips. A search
with a strong signal and few halving stages in the inverse transform can
clip its peak from the second block on, and the ratio ``P1 / P2`` then
understates the signal. The clip flag reports it in SEARCH_RESULT word 4
bit 17, by the rules below.

* The flag is set by every clipped sum that is written into the grid
  during a search, at any delay (0 to 2,047 alike), in any bin and any
  block.
* It is cleared when a search or a monitor run starts, and as soon as
  ``rst_acq_n`` is asserted. After either clear it stays 0 until a clipped
  sum is written.
* BIST, READ_GRID and the peak finder leave it unchanged.

The engine stays busy until a result has been sent and refuses a new run
meanwhile, so the bit always belongs to the search of its own result, and a
search that clips nowhere reports 0 even after one that clipped. Note that
every result that carries the flag follows the clear at the start of its
own search, so the clear at a monitor start and the clear by ``rst_acq_n``
can't be seen at the ports.

A monitor run can't clip, so the monitor result has no flag. At ``F = 0`` a
wiped point (10.1) is at most 4,095 x sqrt(18) = 17,374 in magnitude, and
each forward stage halves, so a bin's power is at most 3.02e8 and four
blocks add up to at most 1.21e9, below 2^32 - 1. Four blocks of samples
that are all +3 + j3 give 4 x 2 x 12,285^2 = 1,207,369,800 at bin 0, close
to that bound.

11. Memory BIST
===============

BIST runs March C- on all 16 macros through their BIST ports, both ports of
the two-port macros. It is started by the BIST command, or by a rising edge
of ``bist_start`` while ``test_mode`` is 1. ``test_mode`` must be stable for
at least four ``clk_acq`` cycles before that edge, and a ``bist_start`` that
is already high when ``rst_acq_n`` is released is not taken as an edge. It
stops the capture writer, discards both captures, marks both tables invalid
and counts the samples that arrive meanwhile as dropped, whatever
CAPTURE_CTRL holds. The writer resumes when ``bist_done`` rises. A run
started by ``bist_start`` sends no BIST_RESULT. The fail map has one bit a
macro, 1 for a fault, in the order below.

====== ==========================================
Bits   Macros
====== ==========================================
3:0    capture buffer CAP0 to CAP3
7:4    FFT banks FFT0 to FFT3
9:8    twiddle tables TW0 and TW1
11:10  code spectrum CS0 and CS1
15:12  grid banks GRID0 to GRID3
====== ==========================================

``bist_done`` goes low when a run starts and high when it ends, and
``bist_fail`` is then 1 if any bit of the fail map is 1. Both are low after
``rst_acq_n``. A run takes fewer than 25,000 ``clk_acq`` cycles.

The BIST comparators read the macros through the read-data bypass of
section 2.1. The bypass is off from the cycle after a run starts until the
cycle in which ``bist_done`` rises, whatever ``test_bypass`` holds, so a run
started with ``test_bypass`` at 1 gives the same fail map as one at 0. A
fault in the mux path from an array to its readers fails that macro's bit
in the same way as a fault in the array.

12. Throughput
==============

With two butterflies one Doppler bin of one block takes at most 14,336
``clk_acq`` cycles in steady state, from the start of one bin to the start
of the next with ``NK = 1``.

13. Release history
===================

The releases are listed in the table below. Each keeps every port, packet,
register and rule of the one before, apart from what the table names.

======= ======= ================================ ==============================
Release Version Layout                           Function
======= ======= ================================ ==============================
1.4     0x0100  the revision A layout            no clip flag, bit 17 of
                                                 SEARCH_RESULT word 4 reads 0
1.5     0x0101  the 1.4 layout with Metal1 to    clip flag added (10.8)
                Metal5 and their vias changed
                (revision B)
2.0     0x0101  new layout, closed at 131.072    as 1.5, with the fast grade
                MHz and signed off at 131.072    of ``clk_acq`` (3.1)
                MHz and 116.736 MHz
======= ======= ================================ ==============================

Release 2.0 builds revision B from the sources, so every command gets the
same answer from releases 1.5 and 2.0. The version in STATUS word 0 tells
release 1.4, which has no clip flag, from the later ones.
