..
   ==========================================================================
   reset_trees.rst : reset and scan enable buffer trees
   ==========================================================================

==============================================
Run record: reset and scan enable buffer trees
==============================================

1. Cause
========

Each reset synchronizer drives its registers through the test-mode bypass
multiplexer, which passes the reset port straight through in test mode.
In the routed design of commit ``f663cbc`` the ``clk_acq`` reset
(``u_reset_acq``, behind an ``sg13g2_mux2_1``) reached its 1,607 registers
through 335 buffers up to 26 deep. Timing-driven global placement had
built 294 of them as chains for slew and fanout alone, and each later repair
added more. The ``clk_fe`` reset (``u_reset_fe``, behind an
``sg13g2_mux2_2``) reached its 48 registers through 8 buffers. The output
of ``u_reset_fe_acq`` feeds one gate of the sample FIFO and no reset pin,
so it needs no tree. The other 5,712 registers have no reset, and their
reset pins are tied high (see the run record on the cell count).

The scan enable tree of the clock tree stage had no protection either. It
was built with 1,058 buffers in 5 levels, and later repair took out 208 of
them and added others, to 1,294 buffers in 17 levels.

2. Design of the trees
======================

Placement now takes out the buffers on every net that a cell drives onto
register reset pins and builds a tree from the loads up. The clock tree
stage does the same for ``scan_en``, with the same procedure. Each level
cuts its loads in halves along the longer side of their box, each half
with its share of the groups, so that the groups of one level differ by one
load at most, and drives each group from a buffer at its centre. The top
buffer stands beside the root's driver, so that the weak bypass
multiplexer and the ``scan_en`` port, whose net has no diffusion of its own
for antenna charge, see only a short net. Leaf buffers are
``sg13g2_buf_2``, the next level ``sg13g2_buf_4`` and those above
``sg13g2_buf_8``. The tree's buffers and nets are marked dont_touch.

The fanout F of each level is the library's default fanout limit of 8,
read from Liberty at a load pin, which is also the limit that sign-off
holds every net to. N loads then need L = ceil(log8 N) levels, the last of
them a single buffer. The derivation is given in the table below.

============= ====== ========================= ====== ===========================
Tree          Loads  8^(L-1) < N <= 8^L        Levels Buffers by level
============= ====== ========================= ====== ===========================
reset_acq     1,607  512 < 1,607 <= 4,096      4      201, 26, 4, 1 (232)
reset_fe      48     8 < 48 <= 64              2      6, 1 (7)
scan_enable   7,386  4,096 < 7,386 <= 32,768   5      924, 116, 15, 2, 1 (1,058)
============= ====== ========================= ====== ===========================

The trees came through placement, clock tree, global route and routed
repair with the same buffers, levels and loads, as the cell report run on
each stage's database showed, so the repair steps left them.

3. Results
==========

Both layouts were run to the final stage at four router threads, commit
``f663cbc`` before and ``abed344`` after. The figures below come from the
final stage's cell report (``9_final_cells.rpt``), on its own extraction.
The insertion delay runs from the multiplexer's output to the earliest and
the latest reset pin. Recovery is the worst at the tree's loads at each
corner, and so is removal, in functional mode.

=================== ================ ================ ================ ================
Figure              reset_acq before reset_acq after  reset_fe before  reset_fe after
=================== ================ ================ ================ ================
Levels              26               4                2                2
Buffers             335              232              8                7
Insertion, slow     0.362 to 5.298   1.166 to 2.075   0.001 to 0.644   0.446 to 0.521
Insertion, fast     0.148 to 2.206   0.567 to 0.939   0.001 to 0.270   0.189 to 0.221
Recovery, slow      1.733            5.077            59.126           59.430
Recovery, fast      5.618            6.940            60.115           60.230
Removal, slow       1.085            1.769            0.741            1.078
Removal, fast       0.422            0.766            0.269            0.409
=================== ================ ================ ================ ================

All times are in ns. A sign-off run of ``slack`` and ``electrical`` on each
layout passed both checks. Its worst recovery item is the reset port into
the synchronizer's own registers, which the trees do not touch, and its
worst removal item is on the ``clk_fe`` tree.

::

   before  recovery/func/slow_1p08V_125C  0.88397 ns, rst_acq_n to u_reset_acq.stage2$_DFF_PN0_/RESET_B
           removal/func/fast_1p32V_m40C   0.25806 ns, u_reset_fe.stage2$_DFF_PN0_/Q to u_sample_fifo.write_gray[1]$_DFFE_PP0P_/RESET_B
   after   recovery/func/slow_1p08V_125C  0.95465 ns, rst_acq_n to u_reset_acq.stage2$_DFF_PN0_/RESET_B
           removal/func/fast_1p32V_m40C   0.39718 ns, u_reset_fe.stage2$_DFF_PN0_/Q to u_sample_fifo.write_binary[1]$_DFFE_PP0P_/RESET_B

4. Open items
=============

Placement's repair estimates that switching neighbours could move 5 to 10
of the ``clk_acq`` tree's upper nets, which run up to about 2 mm, by up to
0.79 of the supply (0.72 after routed repair), where it estimated one net
of the old chains at 0.80. Coupling noise is not part of sign-off and was
not analysed further. Spacing rules or repeaters on those nets are the
remedies if it is.

The scan enable tree is not timed in functional mode, where ``scan_en`` is
held at 0, and its shift-mode timing is in the final stage's shift summary
only. The functional equivalence of the final netlist, the scan shift, the
reset and BIST netlist simulations were run and passed on the after layout.
