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
architecture are reviewed in the same way, and section 3 holds the review of
the revision for production test and spare cells of release 1.4.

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

3. Revision for production test
===============================

Release 1.4 adds test points on the macro ports, a capture mode and spare
cells (design specification 2.4, 2.5 and 6.5). The plan of the revision was
reviewed twice by readers who had not written it, with the released block's
figures, and then corrected. Findings P1 to P5 came from the review of the
plan and P6 to P10 from a review of the plan beside the first scripts that
put it in. The findings are listed in the table below with the test or run
that covers each. The layout results are those of the trial runs of
commit ``8ae01a0`` and later, and the pattern results those of the placed
netlist (``runs/revision_1_4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A BIST run with the bypass left on failed every macro. A tester that
       ends a stuck-at run with ``test_bypass`` at 1 and starts BIST by pin
       has each comparator read the functional write data, which holds
       still during the March elements, so every bit matches only one of
       the r0 and r1 reads and all 16 fail bits are set.
     - High
     - Each select is ``test_bypass`` AND NOT the BIST run flag
       (``u_mbist.hold``), so a run reads the arrays whatever the pin.
     - ``make bist-netlist`` gives fail map 0 with ``test_bypass`` at 0 and
       held at 1, and reports the stuck TW1 bit in both. Its bad run, with
       the run flag taken off the selects, fails.
   * - P2
     - The B outputs of the two-port macros had no bypass. The BIST reads
       both ports, so their B outputs feed comparator logic, and with muxes
       on the A outputs alone about 768 capture and 306 shift faults stayed
       blocked.
     - Medium
     - A mux on every macro output bit that logic reads, 832 in all, the B
       outputs taking port B's write data.
     - The coverage report by macro: 0 to 9 blocked read-data faults a
       macro, against 96 to 192 in release 1.3.
   * - P3
     - The test points alone could not reach 98%. They recover at most
       6,064 faults and add about 6,000, of which the selects stuck at 0
       and the macro-side mux inputs can't be shown by patterns that treat
       the arrays as unknown. The bound is about 97.7%.
     - High
     - The chain test attacks the shift-path faults (P5), the faults that
       only the BIST shows form the class BT beside the coverage, and the
       figure is taken on the placed netlist first.
     - The pattern run of CI on the placed netlist and its class table. The
       target is missed (96.76%) and stands open with its cause.
   * - P4
     - No sign-off mode timed the bypass paths. A path from a write-data
       register through one mux to a read register faces up to 0.127 ns of
       skew and 50 ps of uncertainty at the fast corner, where the
       released block's worst hold slack was 0.037 ns, and neither
       ``func`` nor ``shift`` times it.
     - Medium
     - Sign-off's third mode ``capture``, with ``test_mode`` and
       ``test_bypass`` at 1 and ``scan_en`` at 0 on the 20 MHz test clocks.
       The flow's repair frees the bypass muxes so that their hold is
       repaired with the functional hold.
     - Sign-off's slack check in the capture mode at both corners.
   * - P5
     - A second chain test with the same word repeats the first one's
       unknowns, since a cell whose data input comes from the scan state
       sees the same word twice.
     - Low
     - The second pass shifts the complement word, and the generator
       estimates its gain before the pass is kept.
     - The run record's count of shift-path faults with one and two passes.
   * - P6
     - The selects stuck at 1 can't be shown by any pattern, and the plan
       counted them as detected. With the select at 1 both circuits pass
       the write data, and with it at 0 the good one passes the unknown
       array. The 832 mux select pins, the 16 select gates and the
       repeaters between them cost about 1,300 faults and lower the bound
       to about 97.2%. The selects stuck at 0 were counted as shown by the
       BIST, but a BIST run holds the select at 0 itself, so nothing shows
       them.
     - High
     - The selects stuck at 1 join the class BT, since a BIST run then
       reads write data and fails. The selects stuck at 0 are classed as
       blocked by a macro, with that cause.
     - The class table and the causes of the coverage report.
   * - P7
     - The observation flops left most of the macro input cones unseen.
       Only the functional address and enables were taken, so about 956
       faults on the BIST address, enables and data stayed blocked, and
       repair buffers placed later between a tap and its macro pin (109 of
       270 pins, as ``hold12093`` on CAP0 ``A_ADDR[4]``) are read by the
       macro alone.
     - High
     - Each port's tree also takes its BIST address, enables and write
       data, 564 XOR cells in all. The taps stay where they are, because
       holding the pin nets from repair would stop the hold repair of the
       SRAM inputs, so the buffers behind them stay unobserved.
     - The coverage report by macro and its address and enable column.
   * - P8
     - The flow never timed the capture mode. A mode read beside the
       functional one had no scene and was not timed (STA-3373), and the
       placement check matched only lines that begin with ``Warning``, so
       its capture and shift reports passed on nothing.
     - Medium
     - Each test mode is checked and timed in a session of its own
       (``flow/mode_check.tcl``), which fails on any warning and reports
       the bypass paths.
     - The placement and final stages of every flow run, the capture report
       of the final stage, and the bad input of ``runs/revision_1_4.rst``.
   * - P9
     - The capture mode had no crossing entry for the bypassed resets. In
       test mode each reset synchronizer passes its pin straight through,
       so both reset pins reach registers of both clocks directly.
     - Medium
     - Both configurations list ``rst_acq_n`` and ``rst_fe_n`` with the
       scheme other in the capture mode, where the tester holds them high.
     - Sign-off's crossings check, which found 1,730 unlisted crossings in
       the capture mode before the entry and none after it.
   * - P10
     - Spare flops held by a dont-touch mark would stop the clock tree
       builder, which must connect their clock pins.
     - Low
     - No change. The spare flops' clock pins are tied low, so they are no
       sinks of any clock and the tree builder never reaches them.
     - The clock tree stage, whose 7,397 sinks are the chain flops, and the
       spare rules of the floorplan check.


4. Revision B
=============

Revision B adds a clip flag to the search result and changes the version,
in the metal layers alone with the spare cells of release 1.4 (design
specification section 9, interface specification section 13). Its plan was
read by one more reader who had not written it, with the released RTL,
scripts and records, and corrected. Findings B1 to B5 came from that review.
The netlist change list was then read against the revision B RTL by a
reader who had not written the list, who worked cases through the routed
netlist, and findings B6 onward came from that reading. The findings are
listed in the table below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The set term paired the carry with the wrong cycle's write enable.
       A four-block search with few halving stages and its peak at delay 2
       clips in block 2. The sum and its carry are formed in cycle 9 of the
       grid accumulator, while ``wr_en`` is ``lanes_d9`` one cycle later, so
       carry AND ``wr_en`` misses group 0 (delays 0 to 3) and pairs group
       511's enable with the next sum. The result reports P1 = 0xFFFFFFFF
       with the flag at 0.
     - High
     - The term is the carry AND ``lanes_d9[k]``, in the RTL and in the
       change list.
     - The bench's ``clip_start`` case (only clip at delay 1) and
       ``clip_end`` (only at delay 2,046) on the revision B RTL and netlist
       simulations, and the sign-off fault ``clip_term_on_wr_en``, whose
       change list fails the proof.
   * - B2
     - The nearest clock nets beside the grid adders are gated or early.
       ``data_clk`` is gated by the busy state and ``read_clk`` by a pending
       read, so a clear at a search start can fall in a gated cycle and a
       search that doesn't clip still reports the flag of the one before.
       On the early macro clock tree the new scan link misses hold by about
       0.1 ns at the fast corner.
     - High
     - The flag register takes leaf 428 of the ungated ``clk_acq`` register
       tree, which clocks ``lanes_d7[3]`` and ``lanes_d8[3]``, and is
       stitched between those two in chain 5.
     - The bench's ``clip_clear`` case, and the slack of the new links in
       all three modes at both corners (``runs/revision_b.rst``).
   * - B3
     - The response logic has a skid register beside its data register.
       With ``rsp_tready`` low while search word 3 is on the link, word 4
       enters the skid register. An OR at the data register's input,
       decoded from the current index, either sets bit 17 of the held word
       3 while ``rsp_tvalid`` is high or drops the flag, and the version bit
       turns a held STATUS header's length 20 into 21.
     - High
     - Both bits are ORed into the word net that feeds both registers, from
       the existing decodes of the packet kind and word index.
     - The bench holds ``rsp_tready`` low as STATUS word 0 and SEARCH word 4
       are presented, and the sign-off fault ``flag_after_hold_mux``, whose
       change list fails the proof.
   * - B4
     - A monitor run can't clip, so a monitor flag could never be set. At
       F = 0 a bin's power is at most 3.02e8 and four blocks give at most
       1.21e9, below 2^32 - 1. Its stuck-at-0 mutant could never be caught.
     - Medium
     - No monitor flag. The interface specification states the bound.
     - The ``monitor_bound`` case: four blocks of +3 + j3 give 1,207,369,800
       at bin 0 and no flag.
   * - B5
     - One source with a revision define would have edited the frozen RTL
       and bench, which the release keeps, in at least five RTL files and
       the bench's block identifier.
     - High
     - The RTL, bench, model and case changes are patches in ``eco/``,
       applied to a copy in the build folder, whose design description the
       revision B configuration names. The base rebuilds unchanged.
     - The lock check, and the base DEFs' MD5 sums in the release run.
   * - B6
     - The plan said that the stage reroutes the listed nets alone. A wire
       of an untouched net can lie over a pin of a spare that the change
       takes, since the spares were routed over as open pins. The router
       must then move that wire, as it did for ``_03688_``, so 42 nets were
       rerouted for 41 listed.
     - Low
     - The stage holds every other net and leaves free only those whose
       wires cover a used spare pin. The bound of the sign-off goal allows
       one such neighbour for each of the 13 spares in use, and the run
       record names it.
     - The stage's rerouted-nets check and sign-off's ``nets_rerouted``
       goal.
   * - B7
     - The plan expected the flag to travel about 2.5 mm west to the
       response logic through about five spare buffers, with about 20
       gates from 12 to 15 clusters. In the 1.4 layout the bit-17 logic of
       the response words stands at x = 2,899 um, about 250 um from the flag
       register at x = 3,148 um, and only the link pins are on the west
       edge. The list needs no route buffers.
     - Low
     - The change takes 12 gates and one flop from five clusters (41, 42,
       44, 45 and 46). Two of the buffers carry the reset and scan enable
       of the flag, because the leaf nets at the lane registers already
       drive eight pins.
     - The design specification section 9 and the integration notes give
       the change as carried out.

5. Release 2.0
==============

Release 2.0 folds revision B into the sources and adds a 131.072 MHz grade
of one new layout, which is signed off at 131.072 MHz and at 116.736 MHz
(design specification section 10). The metal-only machinery of revision B,
which some rows of section 4 name, left the sources with it, and those rows
stand for release 1.5 at commit ``af2d7fa``. The plan of the grade was read by one
more reader who had not written it, with the released RTL, scripts and
records and the kit's Liberty files. Each finding fails at the fast grade
alone. They are listed in the table below with the test or run that covers
each.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - The read-path budget charged the bypass mux at 0.20 ns, where the
       1.4 record measured 0.413 ns with its repair. At 7.629 ns the read
       path before skew is 7.629 - 6.900 - 0.345 - 0.250 - 0.300 - 0.413
       = -0.58 ns, so a macro clock 0.5 ns early leaves -0.08 ns, and the
       IR ECO's clock buffer moves can shrink the lead of the 1.4 tree.
     - Medium
     - The macro clocks at least 0.75 ns ahead of the registers at the
       slow corner, reported after the clock stage, the final stage and
       the ECO. Placement is given that planned lead on the macro clock
       pins. The budget of specification section 5.1 takes the measured
       mux cost. The bypass hold repair puts its delay on the bypass input
       of each mux, where it can't delay the read path.
     - ``make macro-offset`` on the stage clock reports, and ``make
       read-paths`` on the extracted parasitics of each sign-off run at
       both grades, with the hold through the bypass inputs at the fast
       corner.
   * - R19
     - Booth recoding was proposed for the butterfly, but the recorded
       worst paths run from ``product_q`` to ``rotated_q``, the combine of
       cycle 6 (a 34-bit sum or difference of two products, the Q1.15
       shift, saturation and output muxes), about -0.05 ns at 7.629 ns.
       Booth recoding shortens cycle 4 alone.
     - Medium
     - The combine moves into cycle 5 as one carry-save tree and one
       carry-propagate add per component, and cycle 6 keeps the shift,
       saturation and muxes. Booth recoding only if cycle 4 then leads.
     - The locked bench on the changed RTL, the equivalence proof, and
       placed and sign-off timing at 7.629 ns, where no path from
       ``product_q`` to ``rotated_q`` exists any more.
   * - R20
     - The integration notes sized the chip's TopVia2 arrays and TopMetal2
       widths from the 1.5 tap currents at 1.25 times the virus power. At
       131.072 MHz every tap current rises by about 12%, so the busiest VDD
       tap goes from 33.4 to about 37.5 mA and needs 8 cuts where the table
       gives 7, and the chip's share of the drop grows from 4.8 to about
       5.4 mV.
     - Medium
     - The integration notes restate the tap table and the drop shares for
       the fast grade. The block keeps 14.4 mV for any cell and 9.6 mV for
       clock cells, and 2.0 replaces 1.5 only in a chip sized to those
       figures.
     - The tap currents and drop of the ``acq_engine_fast`` sign-off run in
       the notes' tables, and the clock-cell drop check at that grade.

6. Release 2.1
==============

Release 2.1 replaces the steady state of the virus run, which the capture
rate paced, with one at full duty, and sizes the grid for the higher load
(design specification section 7.2). The plan was read by one more reader
who had not written it, with the released testbench, specifications,
records, grid and ECO scripts and current solver. The findings are listed
in the table below with the test or run that covers each. The release is
made in two steps, the virus and its load on the release 2.0 layout first,
and the grid change once the new testbench is locked again, so R23 is
covered in part.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - An accepted search waits in the control unit until a capture is
       READY. On the 2.0 virus at 7.629 ns each steady search waits about
       11,300 cycles, so a busy figure from acceptance to result reads
       above 99.9% on a window of which 72.8% is in a run.
     - High
     - The figure is the sum of SEARCH_RESULT word 7, the run's own cycles
       from the start of its first bin, over the window's searches, as a
       share of the window's ``clk_acq`` cycles.
     - ``FIGURE virus_busy_pct`` of the virus run, 99.97% at both grades,
       and the same measure on the 2.0 virus, 82.12% and 74.22%
       (``runs/virus_full_duty.rst``).
   * - R22
     - The search before the window is the two-bin case search, 27,130
       cycles, against a fill of 58,371 or 65,539 cycles, so the first
       steady search waited about 31,200 or 38,400 cycles inside the window.
     - High
     - One priming search of the steady length comes before the window,
       which starts at the acceptance of the first steady search.
     - The busy figure at both grades, and the run's own check that no
       window search waits for its capture, which fails with four bins a
       search (``+virus_bins=4``).
   * - R23
     - A full-duty map is close to the 2.0 map times 1.25 to 1.37, so the
       2.0 ECO adds nearly the same straps and stacks. The worst 2.0 piece,
       the Metal1 VSS rail beside the tap at x = 2,300 um, carries lateral
       current from the tap strap to its neighbours, which a shorter rail
       run does not reduce.
     - Medium
     - The full-duty load is measured on the 2.0 layout and on the 2.0 ECO
       driven by the full-duty map, with the current solve and with trial
       grids. The grid script is to add lateral Metal5 conductance beside
       each tap, which makes a new layout closed at both grades.
     - ``make grid-current`` with ``--explain`` on the trial ECO and the
       trial grids (``runs/virus_full_duty.rst``,
       ``runs/grid_2_1_trials.rst``). The new layout and its timing at both
       grades remain to be made.
   * - R24
     - With the testbench out of the lock, the record run and the final
       sign-off run would pass the lock check with any edit to the
       arithmetic of ``bench_bin_cycles``, for example a divisor that
       halves the bin time.
     - Medium
     - The one-bin and case searches and that arithmetic stay as released,
       and the new testbench is locked again before any grid work or
       record run.
     - The virus run's one-bin and case searches, equal to release 2.0,
       and ``FIGURE bin_cycles 13565``. The lock check against the
       re-locked testbench remains to be run.
   * - R25
     - The clear of the clip flag by ``rst_acq_n`` can't be seen at the
       ports, so a separate reset run passes with or without it, and the
       bench already holds the twelve runs that sign-off takes.
     - Medium
     - The case joins the ``reset_acq`` run, with the reset inside the
       magnitude phase of the third block of ``clip_start``, after its
       first clipped sum, and the clip-sites bench checks the flag at the
       search core.
     - ``make clip-flag`` with the event ``reset_in_transform`` demanded,
       and ``make clip-flag-fault``, in which the copy without the reset
       clear fails at that case from a start of zeros.
