..
   ==========================================================================
   signoff_2.rst : second full sign-off run
   ==========================================================================

===================================
Run record: second full sign-off run
===================================

1. Run
======

The second full sign-off run read the layout of commit ``c9e478f``, with
the scan enable buffers renamed and the RTL mended upstream, on eight
cores. It took 54 minutes, 49 of them in the kit's DRC deck. Bench,
coverage, mutants, gate simulation, power, IR drop, placement, routing,
antennas, DRC and LVS passed. The virus run drew 78.9 mW, and the worst
static drop was 7.44 mV (0.62%) against the limit of 1.6% at the virus
power. Setup was met by 0.653 ns and hold by 0.092 ns. The verdict was
SIGNOFF FAIL, on the checks in the table below.

============= ============================================================ ==========
Check         Sign-off's message                                           Owner
============= ============================================================ ==========
structure     1 nets with drivers that can fight: ``scan_out[0]``          layout
electrical    1 pins over, ``rebuffer3366/X`` 300 fF (at most 300), slow   layout
clocks        165.48 ps (at most 150), ``u_code.mem_addr[14]/CLK``, 3 of   layout
              7373 pins over, typical
crossings     162 crossings with no ``[[crossing]]`` entry                 configuration
equiv         8 of 45 outputs and 7344 of 7373 registers differ from the   configuration
              synthesized netlist (scan outputs and scan inputs)
rtl           as equiv against the RTL, and 76 of 3996 macro inputs        configuration
============= ============================================================ ==========

2. Diagnosis and fix
====================

``scan_out[0]``. The RTL ties each scan output low until the chains are
stitched, and synthesis shared the tie of ``scan_out[0]`` with other
logic. Stitching moved the port to the chain's last flop but left the tie's
net with the port's name, so the netlist that sign-off writes held two
drivers under one name. Stitching now renames such a net (commit
``799eea1``).

Load. The slow corner of sign-off takes 12% more wire capacitance than the
extraction rules, which the flow's own extraction uses, and one ``buf_1``
came out exactly at its limit of 300 fF. Repair on the global routes now
keeps 15% of each load and slew limit in hand.

Clock slew. One leaf of the register tree took registers from both the
channel south of the capture buffer and the one north of it, 440 um apart.
Its wire was led round the macros, and three clock pins saw 165 ps at the
typical corner. The leaf clusters are now held to 100 um. The largest
clock slew at the slow corner, by the flow's own report, fell from 0.162 to
0.122 ns.

An ECO stage now repairs on the extracted routed design and reroutes the
changed nets (commit ``1ed052a``). It took fast-corner hold from 0.088 to
0.143 ns with 599 hold buffers. A partial sign-off run on that layout
(slack, electrical, clocks, structure and parasitics) passed, with the
results in the table below.

================= ================= =================
Figure            Run 2             After the fixes
================= ================= =================
Setup slack       0.653 ns          0.876 ns
Hold slack        0.092 ns          0.123 ns
Clock slew, typ   165.48 ps         78.93 ps
Port skew         0.073 ns          0.135 ns
Clock skew        0.254 ns          0.304 ns
================= ================= =================

The crossings, equivalence and RTL checks need entries in the sign-off
configuration, for the reset synchronizers and the sample FIFO and for the
scan chains added after synthesis, which the layout cannot give.
