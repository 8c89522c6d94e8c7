..
   ==========================================================================
   views_2.rst : stand-alone SDC, shift models and scan chain view
   ==========================================================================

==================================================================
Run record: stand-alone SDC, shift-mode models and scan chain view
==================================================================

1. Cause
========

The views of release 1.0 were read as a chip team would read them, on a
machine without the sign-off command, and three misses were found. Both
SDC files were copies of ``constraints/``, which source the sign-off
command's clock arrival helper, so no other installation could read them.
The Liberty models covered the functional mode alone. No view gave the
order of the scan chains, which chip-level test needs.

The views were rebuilt on the delivered layout of release 1.0 (``10_eco``,
DEF MD5 ``fee60313...``), with four threads, before the release run of
1.1 made them again from a clean checkout (``signoff_7.rst``), with the
same figures as those below.

2. SDC views
============

The first attempt wrote one SDC a mode from the place-and-route tool. Its
resolution of the helper named another reference register than OpenROAD's
timer, and the port slacks moved by 3.2 ps at the slow corner against the
project's SDC (``bist_done`` setup 2.5795 against 2.5827 ns). The register
nearest the mean arrival also differs by corner, so one file a mode can't
hold every corner's budgets. The table below gives the picks of the clock
``clk_acq`` in the functional mode.

=========== ============================================================
Corner      Reference pin
=========== ============================================================
slow        ``u_search_core.u_peak.row[1]$_DFFE_PP0P_/CLK``
typical     ``u_search_core.u_accumulator.grid_data[44]$_DFF_P_/CLK``
fast        ``u_search_core.fft_b_q[37]$_DFF_P_/CLK``
=========== ============================================================

Each SDC view is therefore written in OpenROAD, one mode and corner a
session (``flow/views_sdc.tcl``). The picks in both modes at every corner
equal those in the effective SDCs that sign-off wrote in the release run of
1.0. ``make views-sdc-check`` then read:

.. code-block:: text

   views-sdc func slow: worst setup 1.1379 ns, worst hold 0.1294 ns, 0 unconstrained endpoints, 190 port checks, largest difference 0.00 ps
   views-sdc func typical: worst setup 2.3278 ns, worst hold 0.0793 ns, 0 unconstrained endpoints, 190 port checks, largest difference 0.00 ps
   views-sdc func fast: worst setup 2.9983 ns, worst hold 0.0372 ns, 0 unconstrained endpoints, 190 port checks, largest difference 0.00 ps
   views-sdc shift slow: worst setup 7.0845 ns, worst hold 0.1294 ns, 0 unconstrained endpoints, 190 port checks, largest difference 0.00 ps
   views-sdc shift typical: worst setup 7.6850 ns, worst hold 0.0792 ns, 0 unconstrained endpoints, 190 port checks, largest difference 0.00 ps
   views-sdc shift fast: worst setup 8.0159 ns, worst hold 0.0373 ns, 0 unconstrained endpoints, 190 port checks, largest difference 0.00 ps
   PASS views-sdc-check: every SDC view stands alone and times as the project's SDC

The worst setup and hold at slow and fast equal sign-off's figures of the
ECO layout (+1.138 and +0.037 ns). The fault target read:

.. code-block:: text

   views-sdc-check-fault: caught, Error: func.sdc, 42 views_sdc: the SDC sources /opt/signoff/sdc.tcl
   views-sdc-check-fault: caught, Error: missing_pin.sdc, 21 views_sdc: get_pins u_missing_register/CLK matches nothing in the netlist
   views-sdc-check-fault: caught, FAIL views-sdc func slow cmd_tvalid setup: 1.5420 ns with the view, 1.6420 ns with the project's SDC, -100.0 ps apart

3. Shift-mode models
====================

Each mode and corner is written in a session of its own. The functional
models equal those of release 1.0 but for the library name. The worst
difference between a model's port path and the flat routed timing is given
in the table below, over 188 port paths each.

====== ========= =========== ==================
Mode   Corner    Worst (ps)  Port path
====== ========= =========== ==================
func   slow      -13.4       cmd_tdata[15] hold
func   typical   -8.8        cmd_tdata[15] hold
func   fast      -7.0        scan_out[1] setup
shift  slow      -13.4       cmd_tdata[15] hold
shift  typical   -8.8        cmd_tdata[15] hold
shift  fast      -7.0        scan_out[1] setup
====== ========= =========== ==================

The fault target caught a ``scan_out[0]`` arc of the slow shift model made
0.1 ns later (-116 ps) and a shift model under the functional name, beside
the four faults of release 1.0.

Two weaknesses remain. Setup from ``rst_acq_n`` and ``rst_fe_n`` is bounded
by ``set_max_delay -ignore_clock_latency``, which a Liberty arc can't hold,
so these arcs are not compared, and at the slow corner the models' reset
slack is 2.3 to 5.1 ns larger than the layout's. Between the slow models of
the two modes only the three reset setup arcs differ by more than 0.5 ps,
so the reset arcs, which the check leaves out, are where the modes differ.
The kit's scan flop checks its data pin whatever the scan enable, so the
shift models keep the functional data checks, which pass by about 22 ns.

4. Scan chain view
==================

``acq_engine.scan.txt`` lists 8 chains of 7,373 flops in shift order, with
the netlist's SHA-256. The scan shift simulation now reads each chain's
ports, clock, length and flop order from it and compares every listed
flop on each shift (3,709,440 flop bits in chain 5 alone). With flops 300
and 701 of chain 5 exchanged in a copy of the view, chain 5 failed with
0 scan_out errors and 4,099 flop errors in exactly those two flops, and the
other seven chains passed. ``scan-shift`` took 8 s, against 6 s before.

5. Not checked
==============

The views were read by OpenROAD and the place-and-route tool alone; no
other timer was tried. The reset arcs of the models stay unchecked, as
above.
