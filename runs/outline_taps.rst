..
   ==========================================================================
   outline_taps.rst : die aspect and evenly spaced supply taps
   ==========================================================================

=========================================
Run record: outline and supply taps
=========================================

1. Misses
=========

The die fixed at RTL freeze measured 4,474.08 x 1,137.78 um, 3.932 to 1. The
locked goals ask for a die of at most 5,091,000 um2 whose width is 3.96 to
4.04 times its height. The core had been sized four to one, and the margins
of 10.08 um and 11.34 um round it made the die shorter than that.

The five taps of each rail were placed on the TopMetal1 strap of their net
nearest to each tenth of the width. The straps ran at a 100 um pitch from an
offset that had nothing to do with the taps, so the VDD taps fell at x =
485, 1,385, 2,285, 3,085 and 3,985 um, at intervals of 900, 900, 800 and
900 um. The floorplan check read only the core's aspect and no tap.

2. Fix
======

* The die is 4,500.00 x 1,126.44 um, a core of 4,479.84 x 1,103.76 um (292
  rows) inside the same margins. Its width puts each tenth of it on a
  multiple of the 100 um strap pitch.
* ``flow/grid.tcl`` derives the TopMetal1 offset from the first tap
  fraction, so a VDD strap stands at each of 450, 1,350, 2,250, 3,150 and
  4,050 um. Each VSS tap is on the VSS strap half a pitch east of a VDD tap.
  The stage stops if a tap finds no strap of its net within 5 nm.
* The floorplan check (``make check-floorplan``) now fails on a die aspect
  more than 0.04 from 4.0, a die over 5,091,000 um2, a rail whose taps lie
  at unequal intervals or far from the tenths, and sign-off taps that are
  not on the straps. The bad floorplan of ``tests/cases`` breaks the aspect
  and the tap intervals, and ``make check-floorplan-fault`` sees both fail:

.. code-block:: text

   FAIL aspect: the die is 2.933 times as long as tall, not within 0.04 of 4.0
   FAIL taps: VDD taps at 440.0, 1340.0, 2240.0, 3040.0, 3940.0 um lie at
        unequal intervals (900.000, 900.000, 800.000, 900.000 um)

3. Results
==========

The figures before are those of run 14 (commit ``429066e``). Its VDD drop
comes from the voltage file of the sign-off run before it, on the same
layout, whose drop and power equal run 14's. The figures
after come from the flow at commit ``db5a069``, its floorplan check, and
``signoff run signoff/acq_engine.toml --only power,ir`` on that layout.

=============================== ============================== ==============================
Figure                          Before                         After
=============================== ============================== ==============================
Die                             4,474.08 x 1,137.78 um         4,500.00 x 1,126.44 um
Die aspect                      3.932                          3.995
Die area                        5,090,580 um2                  5,068,980 um2
Utilization at the floorplan    51.9%                          52.2%
Utilization placed              55.4%                          55.7%
VDD taps, x                     485, 1,385, 2,285, 3,085,      450, 1,350, 2,250, 3,150,
                                3,985 um                       4,050 um
VSS taps, x                     435, 1,335, 2,235, 3,135,      500, 1,400, 2,300, 3,200,
                                4,035 um                       4,100 um
Tap intervals                   900, 900, 800, 900 um          900 um on both rails
Virus power                     79.2 mW                        78.4 mW
Worst static drop, VDD          7.12 mV                        6.97 mV
Worst static drop, VSS          7.44 mV (0.62%)                7.43 mV (0.62%)
=============================== ============================== ==============================

The worst drop of both layouts lies in the band beside the north row's FFT
banks, on VDD at x = 1,907 um before and 1,781 um after. Evenly spaced taps
changed it by less than 0.2 mV, since the TopMetal1 mesh spreads the current
between taps.
