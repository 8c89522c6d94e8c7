..
   ==========================================================================
   capture_routing.rst : global route overflow around the capture macros
   ==========================================================================

===============================================================
Run record: global route overflow around the capture macros
===============================================================

1. Run
======

The first global route of the clock tree database (commit ``f70ab0f``) used
capacity adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4
and Metal5. It ended with two overflowing gcell edges, both in the 4.8 um
slit between CAP0 and CAP1 near their north edge.

::

   violation type: Vertical congestion
     srcs: net:clknet_0__00861_ net:clknet_3_0_0_clock_trunk13086
           net:clknet_4_0__f_macro_clock ... net:u_search_core.u_code.mem_wdata[32]
     comment: capacity:7 usage:8 congestion:1
     bbox = (453.6000, 748.8000) - (460.8000, 763.2000)

2. Diagnosis
============

The four capture macros stand back to back with slits of 4.8 um between
them, and the macros block Metal1 to Metal4. The router counted the few
vertical tracks of each slit as a short way between the channels north and
south of the cluster and sent clock and data wires through them. A slit
that narrow leaves the detailed router no room to enter it cleanly.

3. Fix
======

Every slit between macros narrower than 20 um is closed on Metal2 to Metal4
before global routing. The router's capacity changes act on whole gcells
(7.2 um), and a first try with the slit's own outline changed nothing, so
each closed area reaches 8 um into the macros on both sides, where those
layers are blocked anyway. Six slits are closed, the four of the capture
buffer and the two between GRID0 and GRID1 and between GRID2 and GRID3.

The figures before and after are given in the table below.

=========================== ============ ============= ============
Global route                Overflow     Tightest area Setup slow
=========================== ============ ============= ============
slits open                  2 edges      94%           1.177 ns
slit outlines closed        2 edges      94%           1.177 ns
slits closed, 8 um reach    0            95%           1.183 ns
=========================== ============ ============= ============

The tightest area is now at the band's centre, where the clock trunk ends
and the register and scan enable trees start. Detailed routing then ended
with no violation in about a minute.

4. The channels beside the cluster
==================================

Once every input port had a buffer (commit ``c393303``), the incremental
global route after repair left two overflowing edges in the channel north
of the cluster, where the command link's pins enter, and the router only
warned.

::

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
     comment: capacity:22 usage:23 congestion:1
     bbox = (784.8000, 770.4000) - (792.0000, 777.6000)

Detailed routing cleared both, but the stage now stops on any overflow
that the router leaves, after the first route and after the incremental
one. The capacity adjustments of 0.65 on Metal2 and 0.5 on Metal3 hold back
more tracks than this block needs, since detailed routing takes about a
minute. The adjustments were tried at global route alone, on the database
of commit ``c393303``, with the results in the table below.

================================== ============ ============ ============
Metal2, Metal3, Metal4, Metal5     First route  After repair Setup slow
================================== ============ ============ ============
0.65, 0.5, 0.15, 0.15              0            2 edges      1.051 ns
0.65, 0.3, 0.15, 0.15              1 edge       1 edge       1.079 ns
0.5, 0.4, 0.15, 0.15               0            2 edges      1.046 ns
0.3, 0.3, 0.15, 0.15               0            0            1.054 ns
0.2, 0.2, 0.2, 0.2                 0            0            1.073 ns
================================== ============ ============ ============

The flow takes 0.3 on Metal2 and Metal3 and 0.15 above. The overflow of the
second row lay in the channel west of CAP0, the other side of the same
cluster. The runs were made with four threads while a sign-off run used the
rest of the machine.
