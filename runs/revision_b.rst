..
   ==========================================================================
   revision_b.rst : revision B, the metal-only change with spare cells
   ==========================================================================

==========================================================
Run record: revision B, a metal-only change of release 1.5
==========================================================

1. Change
=========

Revision B adds the clip flag of SEARCH_RESULT word 4 bit 17 and version
0x0101 (interface specification, section 13). It is made on the delivered
layout of release 1.4 after the IR ECO, in Metal1 to Metal5 and their vias
alone, with 13 of its 828 spare cells (design specification, section 9).
The revision B sources are the released ones with the three patches of
``eco/``, in a copy in the build folder.

The plan expected the flag to travel about 2.5 mm west to the response
logic through about five spare buffers. The 1.4 layout has the response
words at x = 2,899 um, about 250 um from the flag register, since only the
link pins stand on the west edge, so the change needs no route buffers and
takes cells from five clusters (review B7). The first list took the flag
register's reset and scan enable straight from the leaf nets of
``lanes_d8[3]``. Both already drove eight pins, so the first stage trial
left ``reset_acq_buffer_0_187`` at nine loads, over the fanout limit, and
the list now gives ``lanes_d8[3]`` and the flag a spare buffer on each.

2. Sources and proofs
=====================

``make rev-b-sources`` applies the patches and regenerates the cases of the
copy, and the eight released cases come back byte for byte. On the revision
B RTL the patched bench passes its twelve runs in 17.7 s of simulation, the
released bench fails all twelve on the version alone, and the patched bench
fails on the released RTL on the version and on the flag of ``clip_start``,
``clip_end`` and ``clip_peak``. Bad copies of the RTL were each caught by
the bench, as the table below gives.

================================================ ==============================
Bad copy                                         Caught by
================================================ ==============================
clip term with ``wr_en`` in place of             cases, ``clip_start``
``lanes_d9``
flag never cleared at a run start                cases, ``clip_clear`` and the
                                                 later searches
flag ORed at the output register's input alone   cases, ``clip_start`` and
                                                 ``clip_end`` under the stalls
flag ORed after the registers                    cases, data changed while
                                                 ``rsp_tready`` was low
version ORed at the output register's input      cases and packets
================================================ ==============================

``clip_end`` alone does not catch the ``wr_en`` copy, because the next
cycle's sum at delay 2,046 is the same held value and carries too. The
bench diff adds the version 0x5A01_0101, the clip cases in the order
``clip_start``, ``clip_clear``, ``clip_end``, ``clip_peak`` and
``monitor_bound`` among the released ones, a check at the start of the
cases run that three cases clip and one of them is followed by a search
that doesn't, and ``rsp_tready`` held low as STATUS word 0 and SEARCH word
4 (or the word before) are presented, in three patterns, with a check that
each run with stalls had some. No released check was removed.

The synthesized revision B copy has 40,587 cells and 7,374 registers,
against 40,639 and 7,373 of the base. The change list applied to the placed
netlist is proved equal to the revision B RTL in 21 s, and shown different
from the 1.4 RTL (exit 1). The two wrong lists of the review, the clip term
on ``wr_en`` and the flag after the data register's hold mux, end the proof
with no answer after about 100 s (exit 2), which fails it. The apply
script refuses a spare used twice, a spare of another kind and one 514 um
from its net, beyond the reach of 355 um.

3. Stage
========

The stage ``11_rev_b`` took 17 s from ``10_eco`` to the written database at
four threads, and 10 s for the GDS. Its summary is quoted below.

.. code-block:: text

   touched nets         41
   nets held            51054
   nets left free       57
   congested edges      0
   route DRC markers    0
   antenna violations   0
   electrical misses    0 (slew, capacitance, fanout)
   cells added          0
   cells removed        0
   cells moved          0
   cells resized        0

Holding every untouched net as special stopped the router on a spare pin
with no access point, since a wire of another net lay over it. The stage
therefore leaves free the nets whose wires cover a used spare pin, and one
of them, ``_03688_``, was moved (review B6). Sign-off counts 42 nets
rerouted against the bound of 54.

The slack through the new links, from the stage's own extraction, is given
in the table below, the worst over the touched nets of each group, in ns.

========================= ======== ======== ======== ========
Links                     Setup    Setup    Hold     Hold
                          slow     fast     slow     fast
========================= ======== ======== ======== ========
Carries to the flag's D   0.451    5.229    1.395    0.470
(func)
Flag to the word nets     1.645    5.862    1.338    0.488
(func)
Flag to ``lanes_d8[3]``   5.801    7.413    0.966    0.312
scan input (func)
Into the flag's scan      47.697   49.018   0.507    0.177
input (shift)
Same (capture)            47.696   49.018   0.507    0.177
========================= ======== ======== ======== ========

Sign-off finds the worst setup path of the layout from
``u_search_core.u_accumulator.magnitude_q[64]`` through the carry of grid
adder 2 to ``spare_44_sdfrbpq_0/D``, at +0.511 ns, where release 1.4 had
+0.888 ns on the SRAM read path. The carry nets now also drive the spare
gates about 100 to 300 um away.

4. Before and after
===================

The table below sets revision B, from the sign-off run of the revision B
configuration (run 40), against release 1.4.1 (runs 38 and 39, the ECO
configuration).

============================ ================= =================
Figure                       Release 1.4.1     Revision B
============================ ================= =================
Cells placed and routed      51,097            51,097
Spare cells used             0 of 828          13 of 828
Nets rerouted                n/a               42
Setup, func, slow            +0.888 ns         +0.511 ns
Setup, func, typical, fast   +2.288, +2.959    +2.288, +2.959
Setup, shift and capture     +6.744 ns         +6.744 ns
(slow)
Hold, func, slow and fast    +0.202, +0.075    +0.202, +0.075
Hold, shift and capture      +0.202, +0.075    +0.202, +0.075
(slow, fast)
Power, virus run             81.07 mW          81.08 mW
Worst static drop            5.75 mV           5.75 mV
Worst clock-cell drop        5.75 mV           5.75 mV
Test coverage (stuck-at)     97.18%            97.18%
Patterns                     486               509
Chain lengths (clk_acq)      1,026 to 1,028    1,026 to 1,028
Test time at 20 MHz          25.10 ms          26.29 ms
============================ ================= =================

The longest chain is unchanged, so each pattern takes as long as before,
and the 23 more patterns add 1.19 ms. The used spares leave the spare-cell
class: 63 faults move into the coverage, and the figure stays at 97.18%.

5. Failed or unchecked
======================

* The first stage trial broke the fanout limit on the reset leaf, as given
  in section 1.
* The two wrong change lists end the proof with no answer, not with a
  counterexample.
* The equivalence proofs hold ``scan_en`` and ``test_bypass`` at 0, so the
  new scan link rests on the scan shift simulation and the chain view, and
  the clears at a monitor start and at ``rst_acq_n`` can't be seen at the
  ports, so no bench check covers them.
* The floorplan check runs on the routed layout for the spare and layer
  rules alone. Its utilization, tap and chain rules are rules of the placed
  layout and are not judged there.
