..
   ==========================================================================
   revision_1_4.rst : test points and spare cells, release 1.4
   ==========================================================================

================================================================
Run record: revision for production test and spare cells (1.4)
================================================================

1. Change
=========

Release 1.4 lays the block out again from the RTL of release 1.3 with the
test points of design specification 2.5 and the spare cells of section
6.5. The floorplan stage inserts a bypass mux on each of the 832 macro read
bits that logic reads, one select gate a macro and an observation scan flop
on an XOR tree at each of the 24 macro ports, and adds the port
``test_bypass``. The placement stage adds 69 spare clusters after the
timing-driven global placement. Sign-off gets the mode ``capture``. The
outline, macro places, pins, grid and taps are those of release 1.3.

2. Runs
=======

Runs 30 to 33 were trial layouts and sign-off runs of the working tree.
Run 30 was the first layout with the test points and run 32 the first with
the spare cells as well. Runs 31 and 33 were sign-off runs of those
layouts, each stopped in the kit's extra DRC rules once every other check
had run. Runs 34 and 35 are the record run, ``make signoff
SIGNOFF_BARS=--record`` from a clean checkout of commit ``aeba558``, which
gave SIGNOFF PASS for both configurations with the kit's extra DRC rules
included, and wrote ``runs/signoff.csv``. Each stage of the flow took
seconds to a minute at eight threads, and the record run took 100
minutes, most of it in the extra DRC rules.

Run 31, the first sign-off run with the test points, failed the crossings
check in the capture mode alone:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 127 s
           fail unlisted/capture: 1730 crossings with no [[crossing]] entry: rst_acq_n (asynchronous) to
           u_search_core.u_sequencer.write_valid[3] (clk_shift_acq), rst_fe_n (asynchronous) to ...

In test mode each reset synchronizer passes its pin straight to its
registers, so both pins reach registers of both clocks. Both configurations
now list the two pins with the scheme other in the capture mode, where the
tester holds them high, and the crossings check passed in run 33 and
after.

The first trial also showed that the flow had never timed a test mode. A
shift or capture SDC read into the functional session makes a mode with no
scene, which is not timed (STA-3373), and the placement check matched only
warnings that begin a line, so it passed on nothing. The placement and
final stages now time each test mode in a session of its own
(``flow/mode_check.tcl``), which fails on any warning. Fed a capture SDC
with ``test_bypass`` misspelled, it stopped with both faults:

.. code-block:: text

   Error: mode_check.tcl, 60 capture_bad checks of 5_place failed:
   constraints/capture_bad.sdc: [WARNING STA-0366] port 'test_bypas' not found. Near it: test_bypass.
   capture_bad constraints: Warning: There is 1 input port missing set_input_delay.

Every own check of the record run passed but one bad input. The list of
faults that must stop the pattern draw took the first undetected fault of
the fault list, which lay on a numbered buffer, and the draw, which reads
synthesized cells alone since the record run's commit, refused the list
for that reason instead of stopping on its quota:

.. code-block:: text

   FAIL build/patterns-sim/quota/blocked.txt: no blocked faults of synthesized cells
   patterns-sim-fault: FAIL, the draw did not stop on its quota, log in build/patterns-sim/quota/draw.log

The bad list now takes an undetected fault of a synthesized cell, and the
check passed on the record run's layout before the release run.

A netlist reader refused the first netlist, whose select gates,
observation flops and XOR cells had the names of the nets that they drive.
The nets were renamed. The final stage then stopped on the spare cells,
whose open outputs the cell report traced, and the report now gives the
test points and the spare cells classes of their own.

3. Before and after
===================

The figures of release 1.3 are those of a rebuild of its release commit
``78b4573`` in this session, whose DEFs gave the figures of its release
run, with ``--only slack,parasitics`` on the ECO layout for the modes and
corners. Those of release 1.4 are from the record run. The SRAM read path
is the worst setup path through a macro data output at the slow corner,
timed by ``checks/read_path.tcl`` on each sign-off run's extracted
parasitics of the ECO layout.

The figures of both releases are given in the table below. Slack is in ns,
setup at each mode and corner and hold likewise, on the layout after the
IR ECO.

=================================== ================= =================
Figure                              Release 1.3       Release 1.4
=================================== ================= =================
Synthesized cells                   40,623            40,623
Placed and routed cells             48,169            51,081
Test point cells                    none              1,434
Spare cells, with their tie cells   none              1,104
Utilization, final                  56.2%             57.1%
Setup, func, slow / typical / fast  1.138 / 2.328 /   0.888 / 2.166 /
                                    2.998             2.881
Setup, shift, slow / typical / fast 7.084 / 7.685 /   6.744 / 7.510 /
                                    8.016             7.918
Setup, capture, slow / typ. / fast  no such mode      6.744 / 7.509 /
                                                      7.918
Hold, func, slow / typical / fast   0.129 / 0.079 /   0.202 / 0.138 /
                                    0.037             0.075
Hold, shift, slow / typical / fast  0.129 / 0.079 /   0.202 / 0.138 /
                                    0.037             0.075
Hold, capture, slow / typ. / fast   no such mode      0.202 / 0.138 /
                                                      0.075
Hold of the bypass paths, fast      no such path      0.181
SRAM read path setup, slow          1.500             1.087
Virus power                         80.91 mW          81.07 mW
Worst drop before the ECO           7.61 mV (VSS)     8.95 mV (VSS)
Worst drop after the ECO            5.78 mV (VSS)     5.75 mV (VSS)
Worst clock cell drop after the ECO 5.78 mV           5.75 mV
Stuck-at test coverage              96.16%            96.96%
Stuck-at fault coverage             92.70%            93.56%
Patterns                            512               486
Test time at 20 MHz                 26.34 ms          25.10 ms
=================================== ================= =================

The bypass mux costs the SRAM read path 0.413 ns, of which the mux itself
takes 0.211 ns and the inverter pairs that repair put on either side of it
the rest. The worst
functional setup path is a butterfly multiplier path in both releases. The
worse rail before the ECO moved from VSS at 7.61 mV to VSS at 8.95 mV,
since the spare cells and test points stand in the band that the virus
load heats, and the ECO's own goal follows that layout.

4. Not checked
==============

The stuck-at test coverage misses its target of 98% and stands open in
``signoff/pending`` (``runs/test_patterns.rst``). The capture mode is timed
by sign-off and by the flow, but the patterns were simulated at zero delay
only. No metal-only change has been made with the spare cells. The kit's
extra DRC rules ran in the record run on both layouts with no marker, and
not in the release run. The density rules ran in no run, since the block
carries no fill.

5. After the release
====================

Release 1.4.1 changes the pattern generator and the pattern simulation
alone (``runs/test_patterns.rst``, section 6.10). On the same netlist and
with the same STIL, the generator splits the unknown start values of the
chain test into cases and shows 527 more shift-path faults, which raises
the stuck-at test coverage from 96.96% to 97.18% and the fault coverage
from 93.56% to 93.76%. Every other figure of the table above stands.
