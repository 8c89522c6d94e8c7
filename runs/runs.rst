..
   ==========================================================================
   runs.rst : layout runs of acq_engine
   ==========================================================================

=========================
acq_engine layout runs
=========================

1. Runs
=======

Each layout run that decided something is listed in the table below, with
the record that describes it. Setup WNS and TNS are at the slow corner and
hold WNS at the worse of the two corners, in ns, from the flow's own timing
of its last stage or, where the stage is sign-off, from the sign-off run.
Overflow is that of the last global route, and the DRC count that of the
router's checker, or of the kit's decks in a full sign-off run. The area is
that of the cells and macros in um2.

=== ============ ======== ======= ======= ========= =========== ========= ========= =============================
Run Stage        Setup    Setup   Hold    Overflow  DRC         Area      Commit    Record
                 WNS      TNS     WNS
=== ============ ======== ======= ======= ========= =========== ========= ========= =============================
1   place        0.842    0.000   -0.636  n/a       n/a         2,753,211 cb1318e   first_synthesis_size.rst
2   cts          1.169    0.000   0.100   n/a       n/a         2,782,562 f70ab0f   sram_clock_tree.rst
3   global route 1.183    0.000   -0.074  2 to 0    n/a         n/a       f70ab0f   capture_routing.rst
4   final        1.196    0.000   0.103   0         0           n/a       8daffe4   port_buffers.rst
5   sign-off     1.056    n/a     0.082   0         not run     n/a       8daffe4   port_buffers.rst
6   final        1.072    0.000   0.107   2         0           2,785,237 c393303   capture_routing.rst
7   sign-off     1.049    n/a     0.097   2         0, decks 0  2,785,237 c393303   signoff_1.rst
8   final        1.026    0.000   0.093   0         0           2,783,168 c9e478f   capture_routing.rst
9   sign-off     0.653    n/a     0.092   0         0, decks 0  2,783,168 c9e478f   signoff_2.rst
10  final        1.083    0.000   0.143   0         0           2,784,021 1ed052a   signoff_2.rst
11  sign-off     0.876    n/a     0.123   0         0           2,784,021 1ed052a   signoff_2.rst
12  sign-off     0.876    n/a     0.123   0         0, decks 0  2,784,021 1ed052a   signoff_3.rst
13  sign-off     n/a      n/a     n/a     0         not run     2,784,021 1ed052a   signoff_3.rst
14  sign-off     0.876    n/a     0.123   0         0, decks 0  2,784,021 429066e   signoff_4.rst
15  sign-off     1.089    n/a     0.089   0         0           n/a       db5a069   parasitics_correlation.rst
16  sign-off     1.169    n/a     0.071   0         0, decks 0  2,777,402 428d355   signoff_5.rst
17  ECO sign-off 1.136    n/a     0.052   0         0, decks 0  2,777,402 428d355   signoff_5.rst
18  ECO sign-off 1.138    n/a     0.037   0         0, decks 0  2,777,402 b823f83   ir_eco.rst
19  sign-off     1.169    n/a     0.071   0         0, decks 0  2,777,402 51bfa19   signoff_6.rst
20  ECO sign-off 1.138    n/a     0.037   0         0, decks 0  2,777,402 51bfa19   signoff_6.rst
21  ECO sign-off 1.138    n/a     0.037   0         0, decks 0  2,777,402 7b409b3   signoff_6.rst
22  sign-off     1.169    n/a     0.071   0         0, decks 0  2,777,402 faf94c6   signoff_6.rst
23  ECO sign-off 1.138    n/a     0.037   0         0, decks 0  2,777,402 faf94c6   signoff_6.rst
24  sign-off     1.169    n/a     0.071   0         0, decks 0  2,777,402 08d82a9   signoff_7.rst
25  ECO sign-off 1.138    n/a     0.037   0         0, decks 0  2,777,402 08d82a9   signoff_7.rst
26  sign-off     1.169    n/a     0.071   0         0, decks 0  2,777,402 8dc70fb   signoff_8.rst
27  ECO sign-off 1.138    n/a     0.037   0         0, decks 0  2,777,402 8dc70fb   signoff_8.rst
28  sign-off     1.169    n/a     0.071   0         0, decks 0  2,777,402 78b4573   signoff_9.rst
29  ECO sign-off 1.138    n/a     0.037   0         0, decks 0  2,777,402 78b4573   signoff_9.rst
30  final        0.860    0.000   0.056   0         0           n/a       6babafa   revision_1_4.rst
31  sign-off     n/a      n/a     n/a     0         0, decks    n/a       6babafa   revision_1_4.rst
                                                    not ended
32  final        0.966    0.000   0.080   0         0           2,821,949 f276323   revision_1_4.rst
33  sign-off     n/a      n/a     n/a     0         0, decks    2,821,949 06dc468   revision_1_4.rst
                                                    not ended
34  sign-off     0.975    n/a     0.080   0         0, decks 0  2,821,949 aeba558   revision_1_4.rst
35  ECO sign-off 0.888    n/a     0.075   0         0, decks 0  2,821,949 aeba558   revision_1_4.rst
36  sign-off     0.975    n/a     0.080   0         0, decks 0  2,821,949 6d9271b   signoff_10.rst
37  ECO sign-off 0.888    n/a     0.075   0         0, decks 0  2,821,949 6d9271b   signoff_10.rst
38  sign-off     0.975    n/a     0.080   0         0, decks 0  2,821,949 81ac471   signoff_11.rst
39  ECO sign-off 0.888    n/a     0.075   0         0, decks 0  2,821,949 81ac471   signoff_11.rst
40  rev B        0.511    n/a     0.075   0         0, decks 0  2,821,949 6cca4bb   revision_b.rst
    sign-off
41  sign-off     0.975    n/a     0.080   0         0, decks 0  2,821,949 bd35d86   signoff_12.rst
42  ECO sign-off n/a      n/a     n/a     0         not ended   2,821,949 bd35d86   signoff_12.rst
43  rev B        0.511    n/a     0.075   0         0, decks 0  2,821,949 bd35d86   signoff_12.rst
    sign-off
44  sign-off     0.975    n/a     0.080   0         0, decks 0  2,821,949 af2d7fa   signoff_12.rst
45  ECO sign-off 0.888    n/a     0.075   0         0, decks 0  2,821,949 af2d7fa   signoff_12.rst
46  rev B        0.511    n/a     0.075   0         0, decks 0  2,821,949 af2d7fa   signoff_12.rst
    sign-off
47  place        -0.029   -6.933  n/a     n/a       n/a         n/a       b8a9eeb   grade_2_0.rst
48  final        0.580    0.000   0.070   0         0           n/a       f840181   grade_2_0.rst
49  final        0.240    0.000   0.097   0         0           n/a       ce080ee   grade_2_0.rst
50  sign-off     0.988    n/a     0.090   0         0, decks    n/a       ce080ee   grade_2_0.rst
                                                    not ended
51  ECO sign-off 0.405    n/a     0.066   0         0, decks    2,821,552 38ddc2c   grade_2_0.rst
                                                    not ended
52  fast         0.293    n/a     0.071   0         0, decks 0  2,822,964 09aca20   grade_2_0.rst
    sign-off
53  place        0.414    0.000   n/a     n/a       n/a         n/a       09aca20   grade_2_0.rst
54  sign-off     1.030    n/a     0.067   0         0, decks 0  2,822,964 0163701   grade_2_0.rst
55  ECO sign-off n/a      n/a     n/a     0         not ended   2,822,964 0163701   grade_2_0.rst
56  fast         0.293    n/a     0.071   0         0, decks 0  2,822,964 0163701   grade_2_0.rst
    sign-off
57  ECO sign-off 0.983    n/a     0.071   0         0, decks 0  2,822,964 0163701   grade_2_0.rst
58  sign-off     n/a      n/a     n/a     0         0, decks 0  n/a       39cae2e   grade_2_0.rst
59  ECO sign-off n/a      n/a     n/a     0         0, decks 0  n/a       39cae2e   grade_2_0.rst
60  fast         n/a      n/a     n/a     0         0, decks 0  n/a       39cae2e   grade_2_0.rst
    sign-off
61  sign-off     1.030    n/a     0.067   0         0, decks 0  2,822,964 926b551   grade_2_0.rst
62  ECO sign-off 0.983    n/a     0.071   0         0, decks 0  2,822,964 926b551   grade_2_0.rst
63  fast         0.293    n/a     0.071   0         0, decks 0  2,822,964 926b551   grade_2_0.rst
    sign-off
64  ECO          0.307    0.000   0.077   0         0           2,822,964 54769b2   virus_full_duty.rst
65  power, IR    n/a      n/a     n/a     n/a       n/a         n/a       54769b2   virus_full_duty.rst
66  power, IR    n/a      n/a     n/a     n/a       n/a         n/a       54769b2   virus_full_duty.rst
67  power, IR    n/a      n/a     n/a     n/a       n/a         n/a       54769b2   virus_full_duty.rst
68  power, IR    n/a      n/a     n/a     n/a       n/a         n/a       54769b2   virus_full_duty.rst
69  power, IR    n/a      n/a     n/a     n/a       n/a         n/a       652d7a3   virus_full_duty.rst
70  power, IR    n/a      n/a     n/a     n/a       n/a         n/a       652d7a3   virus_full_duty.rst
71  power, IR    n/a      n/a     n/a     n/a       n/a         n/a       652d7a3   virus_full_duty.rst
72  power, IR    n/a      n/a     n/a     n/a       n/a         n/a       652d7a3   virus_full_duty.rst
73  ECO          0.305    0.000   0.083   0         0           n/a       652d7a3   virus_full_duty.rst
74  power, IR    n/a      n/a     n/a     n/a       n/a         n/a       652d7a3   virus_full_duty.rst
75  power, IR    n/a      n/a     n/a     n/a       n/a         n/a       652d7a3   virus_full_duty.rst
76  global route 0.104    n/a     n/a     0         n/a         n/a       959f688   grid_2_1_trials.rst
77  global route 0.074    n/a     n/a     0         n/a         n/a       959f688   grid_2_1_trials.rst
78  global route 0.069    n/a     n/a     0         n/a         n/a       959f688   grid_2_1_trials.rst
79  global route 0.104    n/a     n/a     0         n/a         n/a       959f688   grid_2_1_trials.rst
80  global route 0.104    n/a     n/a     0         n/a         n/a       959f688   grid_2_1_trials.rst
81  global route 0.074    n/a     n/a     0         n/a         n/a       959f688   grid_2_1_trials.rst
82  global route 0.010    n/a     n/a     0         n/a         n/a       959f688   grid_2_1_trials.rst
83  global route 0.124    n/a     n/a     0         n/a         n/a       959f688   grid_2_1_trials.rst
84  route        0.261    n/a     n/a     0         0           n/a       959f688   grid_2_1_trials.rst
85  sign-off     1.030    n/a     0.067   0         0, decks 0  2,822,964 84e65d0   virus_full_duty.rst
86  ECO sign-off 0.983    n/a     0.076   0         0, decks 0  n/a       84e65d0   virus_full_duty.rst
87  fast         0.293    n/a     0.076   0         0, decks 0  n/a       84e65d0   virus_full_duty.rst
88  fast         0.293    n/a     0.076   0         0, decks 0  n/a       ba0bc92   virus_full_duty.rst
=== ============ ======== ======= ======= ========= =========== ========= ========= =============================

Run 1 was timed with ideal clocks, so its hold figure is no measure of the
layout. Run 3 was timed on global routes before any repair there. Runs 5,
7, 9, 11, 12, 13 and 14 were made with the sign-off command, runs 5, 11 and
13 with a few checks alone. Run 14 was the first whole run to give SIGNOFF
PASS, from a clean checkout by ``make signoff``. Run 13 repeated the logic checks of run 12 on the
same layout after the configuration was completed. The sign-off runs read 12% more wire capacitance at the
slow corner than the flow's extraction, and their setup slack is the lower.
Runs 15 to 29 are of the outline of 4,500.00 x 1,126.44 um with evenly
spaced taps; run 15 timed the layout with slack, electrical and clocks
alone. Runs 17, 18, 20, 21, 23, 25, 27 and 29 are of the ECO layout, with its own configuration
(``signoff/acq_engine_eco.toml``); run 18 was made of several runs with
``--only`` on one layout. Runs 16 and 17, and 19 and 20, are the two
configurations of one ``make signoff`` from a clean checkout each, and so
are 22 and 23, the release 1.0 runs with the release bars, both SIGNOFF
PASS, and 24 and 25, the release 1.1 runs, 26 and 27, the release 1.2 runs,
and 28 and 29, the release 1.3 runs, whose final DEFs and figures equal
those of 22 and 23. Run 21 repeated the ECO configuration on the layout of run 20 after
its open goal row was cleared, and passed. Runs 30 to 35 are of the
revision with test points and spare cells. Runs 31 and 33 were stopped in
the kit's extra DRC rules, run 31 after its crossings check had failed in
the capture mode and run 33 after every other check had passed, so neither
wrote its figures. Runs 34 and 35 are the record run of that revision, and 36 and 37 the
release 1.4 runs with the release bars, both SIGNOFF PASS, whose final
DEFs equal those of 34 and 35. Runs 38 and 39 are the release 1.4.1 runs,
which changed the pattern generator alone, both SIGNOFF PASS, with the
final DEFs and the STIL of 36 and 37. Run 40 is the first sign-off run of
the revision B configuration (``signoff/acq_engine_rev_b.toml``) on the
metal-only stage after the IR ECO, which passed every check but the figure
record, which had no row for it yet. Runs 41 to 43 are the record run of
release 1.5, with the kit's extra DRC rules, in which the ECO configuration
(run 42) was stopped for want of memory before its verdict, and runs 44 to
46 the release 1.5 runs of the three configurations with the release bars,
all SIGNOFF PASS, whose first two final DEFs equal those of 36 and 37. The RTL changed upstream between runs 7 and 8. The overflow of runs 6 and 7
was left by the router after repair on edges with free tracks, and detailed
routing cleared it.

Runs 47 to 57 are of release 2.0, closed at 7.629 ns. Runs 47 to 53 were
trial layouts of the working tree, each listed with the commit that holds
its change. Runs 50 to 52 were sign-off runs of those layouts, runs 50 and
51 stopped in the kit's extra DRC rules once the check that decided the
next change had run, and run 52 of the 131.072 MHz configuration
(``signoff/acq_engine_fast.toml``) complete, which failed only its figure
record, which had no row for it yet. Run 53 placed the sources before
the butterfly change with the flow of run 52. Runs 54 to 56 are the record
run of release 2.0, in which the ECO configuration (run 55) ran out of
memory after its power check, and run 57 made that configuration again
alone with ``--record`` on the same layout. Runs 58 to 60 were a first
release run, in which the ECO configuration failed its figure record alone,
on the rows of release 1.5, and whose own checks were stopped when the
build disk filled, before their figures were read off. Runs 61 to 63 are
the release 2.0 runs, ``make signoff`` from a clean checkout of commit
``926b551``, all three SIGNOFF PASS with the release bars. The DEFs of runs
52 to 57 and 61 to 63 are equal.

Runs 64 to 84 measure the power virus at full duty on the layout of
release 2.0 and size the grid change for its load. Run 64 rebuilt the 2.0
layout and its IR ECO, with the figures of the 2.0 record. Runs 65 to 68
measured power and drop on the 2.0 virus, and runs 69 to 72 on the
full-duty virus, each on the layouts before and after the ECO at 116.736
and 131.072 MHz. Run 73 made the 2.0 ECO again driven by the full-duty map
at 131.072 MHz, and runs 74 and 75 measured it at both grades
(``virus_full_duty.rst``). Runs 76 to 83 took the eight trial grids of
``grid_2_1_trials.rst`` (none, m5_rows, m5_rows_4, tap_30, tap_30_half,
tap_30_rows, tap_30_stacks and tap_30_stitch) from a copy of the grid stage
through global route, with no overflow left after the router's repair, and
run 84 took tap_30 through detailed routing. The trial grids are not part
of the flow. Runs 85 to 87 are ``make signoff`` from a clean checkout of
commit ``84e65d0`` with the full-duty virus and the release bars, whose ECO
equals run 73. All three failed the figure record alone, on the virus
window and power, and the kit's extra DRC rules did not run. Run 88
repeated the 131.072 MHz configuration on the layout of run 87 without the
release bars, with the rows of ``signoff/pending`` at commit ``ba0bc92``,
and gave SIGNOFF OPEN on the record alone.
