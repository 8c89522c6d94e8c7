..
   ==========================================================================
   design_review.rst : review findings on the acq_engine plan
   ==========================================================================

=================================================
SAPELO-ACQ acquisition engine: design review
=================================================

1. Scope
========

The plan of the engine, now the design specification, was reviewed against
the statement of work before design work began. The reviewers had not
written it. They worked concrete cases through it with figures from the
kit's macro and cell data, recomputed its budgets, and reported only faults
that they could show with a failing case. Findings R1 to R7 came from the
first review and R8 to R11 from a second review of the corrected plan. The
plan was corrected for each finding and then fixed.

The reviews found the cycle budget, the bank map, the bit order through the
two transforms, the macro rows and band height, the pins on both edges, the
port budgets and the IR limits at the virus power sound. Later changes to the
architecture are reviewed in the same way.

2. Findings
===========

The findings are listed in the table below with the test or run that covers
each. The testbench results are those of all twelve runs at commit
``decabc3``, and the layout results those of the whole sign-off run of
commit ``429066e``.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The forward transform had no datapath. A decimation-in-frequency
       butterfly forms a - b before it multiplies, but the pipeline only
       added after the multiplier. In stage 0, points 5 and 1,029 with
       a = 20,000 and b = -20,000 need (a - b) W^5, and a - b = 40,000 does
       not fit the 16-bit multiplier.
     - Medium
     - A pre-adder forms and halves a + b and a - b ahead of the
       multiplier. The plan put the loop at 9 of the 10 cycles allowed. The
       RTL takes all 10, and the budget per stage is unchanged.
     - Testbench runs gps, beidou and glonass, which check each transform
       bit for bit, passed at commit ``decabc3``. The 10-cycle loop meets timing
       in the whole sign-off run of commit ``429066e`` (setup slack
       +0.876 ns at the slow corner).
   * - R2
     - The eighth-wave twiddle table was one angle short. The closed octant
       holds 257 angles (k = 0 to 256) and the macro 256 words. k = 256 and
       k = 768 fold to index 256, which wrapped to 0, and W^0 replaced
       23,170 (1 - j) in 1,022 of the 11,264 butterflies of each transform.
       W^0 = 1 also has no Q1.15 code.
     - Medium
     - The table holds k = 1 to 256, and k = 0 bypasses the multiplier
       exactly.
     - Runs gps, beidou and glonass, and the twiddle case of run cases,
       with the butterflies at k = 0, 256, 512 and 768 in each stage and a
       single tone, each grid compared bit for bit, passed at commit ``decabc3``.
   * - R3
     - The FIFO reset did not keep both sides in step. A 5-cycle
       ``rst_acq_n`` pulse (42.8 ns) fell between two ``clk_fe`` edges
       61 ns apart. The write pointer stayed at 5 while the read pointer
       restarted at 0, and the next capture began with 5 stale samples.
       Clearing the other side asynchronously let a ``clk_acq`` edge see a
       half-cleared pointer pair.
     - Medium
     - A reset handshake holds both sides clear until each has seen the
       reset. The interface specification gives minimum reset lengths that
       cover it (section 3.2).
     - Runs reset_acq, reset_fe and reset_both, with each reset alone and
       both together at the minimum length, from a random state and at
       eight phases of a FIFO transfer, and the next capture checked
       through its search result and grid, passed at commit ``decabc3``.
   * - R4
     - Packet framing was lost after a reset or a truncated packet. A code
       spectrum load was cut by a 16-cycle ``rst_acq_n`` pulse after word
       700. The host resumed at word 701, which the fresh parser read as a
       header (0xCFC7_10E1, for example), and words 702 to 2,048 became the
       payload of an arbitrary command. A parser that counted lengths
       misframed each later packet after one short packet.
     - High
     - Headers carry a fixed marker and a length, and a command acts only
       when its ``tlast`` arrives at that length. Other packets are
       discarded up to ``tlast`` with an error packet, a table stays invalid
       until its load is complete, and a status packet follows each release
       of ``rst_acq_n`` (interface specification 4 and 5.4).
     - Run packets, with a reset in mid-packet on each link and an access
       in the first cycle after it, short, long and bad-header packets, and
       a response cut by reset, in runs packets and reset_acq, passed at commit ``decabc3``.
   * - R5
     - BIST broke the rule on enable changes and left the tables unusable.
       A BIST command accepted in mid-stage changed ``*_BIST_EN`` while the
       FFT banks were accessed each cycle, which the macro datasheet
       forbids, and a capture write could fall in the guard cycle. After
       March C- the code spectrum held the background pattern. The next
       search reported best and runner-up both 0, and the divider returned
       the largest ratio, a false detection.
     - Medium
     - BIST starts only when idle, stops the capture writer, holds the
       memory enables low for two cycles around each enable change and
       leaves the tables invalid. Its clock pins share the functional clock
       net. A search refuses an invalid table, and a zero runner-up gives a
       flagged result (interface specification 9, 10.6 and 11).
     - Run contention, with BIST commanded during a search and a search
       after BIST without a reload, and run bist, with RTL assertions on
       the guard cycles, passed at commit ``decabc3``. BIST on the final netlist by the
       project's own simulation passed in the sign-off run of commit
       ``429066e``.
   * - R6
     - A table load during a search corrupted it or stalled the link. A
       21-bin search lasts 21 x 4 x 14,336 = 1,204,224 cycles (10.3 ms). A
       code spectrum load sent at bin 3 either mixed two codes in the
       remaining bins or, with ``cmd_tready`` held low, blocked each command
       behind it for 10.3 ms.
     - Medium
     - A load during a search is refused with BUSY, and the parser does not
       wait for a busy table (interface specification 4.2 and 9).
     - Run contention, with a load in mid-search followed by a STATUS
       command that must be answered at once, and the search result checked
       unchanged, passed at commit ``decabc3``.
   * - R7
     - In shift mode the port registers of the ``clk_fe`` chain were far
       from the shift clock's mean arrival. With one shift clock on both
       ports the mean is that of about 5,000 ``clk_acq`` registers, 2.5 to
       3 ns at the slow corner through a 4.6 mm tree, while the first and
       last registers of the ``clk_fe`` chain are clocked at about 0.4 ns.
       Sign-off allows 3% of 50 ns (1.5 ns) or 500 ps, and the check failed
       by 0.6 to 1.1 ns.
     - Medium
     - Shift mode defines ``clk_shift_acq`` and ``clk_shift_fe`` apart, and
       the port registers of each chain are held to the mean of their own
       tree (design specification 2.1).
     - The clocks check of the whole sign-off run of commit ``429066e``
       passed in both modes, with port registers within 0.135 ns of their
       clock's mean.
   * - R8
     - A reported delay had no time reference after an overrun. A search of
       41 bins over 4 blocks takes 41 x 4 x 13,562 = 2,224,168 cycles, about
       39,020 samples. The next capture then starts 108 samples off the 1 ms
       grid (39,020 = 19 x 2,048 + 108), and the processor would set the
       tracking channel about 54 C/A chips wrong.
     - High
     - A 32-bit count numbers each sample from the release of ``rst_fe_n``,
       dropped samples included, and travels with the sample through the
       FIFO. Each result carries the count of its capture's first sample
       (interface specification 6.4 word 5, and 8.2).
     - Runs reset_fe, reset_both and overrun, with the start count checked
       after each reset and after an overrun, passed at commit ``decabc3``.
   * - R9
     - A table load during BIST was accepted and lost. A LOAD_CODE sent
       after a BIST command wrote its 2,048 words into macros under March
       test, and at its ``tlast`` the code spectrum could be marked valid
       over March data.
     - Medium
     - During BIST each command except STATUS and GET_REG is refused with
       BUSY, and ``bist_start`` is ignored while a load or run is active.
       The tables stay invalid after BIST until they are loaded again
       (interface specification 5.4 and 9).
     - Run contention, passed at commit ``decabc3``.
   * - R10
     - A reset in mid-packet could leave a fragment that read as a valid
       packet, alone or joined to the next one, on either link. On the
       command link, a host that resumed a cut LOAD_CODE at its last two
       words, 0xA503_0001 and 0x0000_0002 with ``tlast``, gave a fresh
       parser a valid GET_REG. On the response link, a SEARCH_RESULT cut
       after its header and 3 payload words, followed by a 5-word packet
       after the reset, ended on ``tlast`` at exactly the 8 payload words
       that its header states.
     - High
     - The status packet is longer than any other response and is sent
       twice after each release of ``rst_acq_n``. The parser discards the
       first packet after a reset with RESYNC (interface specification 4.3
       and 6.2).
     - Runs reset_acq and packets, passed at commit ``decabc3``.
   * - R11
     - The runner-up exclusion window did not wrap between delays 2,047 and
       0. A strong signal whose code phase lies halfway between those
       delays gives equal peaks at both. The peak finder took D = 0, counted
       delay 2,047 as 2,047 away and outside W = 2, and reported a ratio of
       1.00 (0x0100).
     - Medium
     - The window uses the circular distance modulo 2,048 (interface
       specification 10.6).
     - The wrap case of run cases, with a peak straddling delays 2,047 and
       0, passed at commit ``decabc3``.

The sustained workload that measures the cycles per bin and gives the
activity for the IR analysis is the testbench run virus. It measured
13,565 cycles a bin at commit ``decabc3``.
