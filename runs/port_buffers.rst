..
   ==========================================================================
   port_buffers.rst : first sign-off timing run on the routed design
   ==========================================================================

===========================================================
Run record: first sign-off timing run on the routed design
===========================================================

1. Run
======

The first routed design (commit ``8daffe4``) was given to sign-off with
``--only slack,electrical,clocks``. Slack and clocks passed in every mode
and corner, with setup met by 1.056 ns and hold by 0.082 ns. The electrical
check failed on one item.

::

   FAIL  electrical   18 of 19 items passed, 68 s
           fail port_buffers: 13 ports meet logic with no buffer or pad between:
           cmd_tdata[0], cmd_tdata[13], cmd_tdata[1], cmd_tdata[26], cmd_tdata[2] and 8 more

2. Diagnosis
============

Placement buffered no port. Repair had put buffers behind most inputs for
their timing or load, but 13 command data inputs still drove the two
AND-OR gates of the command buffer directly, which sign-off does not allow
for a port that switches.

3. Fix
======

Placement buffers every input port before its first repair. Ports under
case analysis (``scan_en`` and ``test_mode``) and the clock ports are left
out, which sign-off accepts. The figures before and after are given in the
table below, from the final stage's own extraction.

================ ============ ============ ============ ============
Commit           Setup slow   Hold fast    Port items   Cell area
================ ============ ============ ============ ============
``8daffe4``      1.196 ns     0.103 ns     13 failing   not recorded
``c393303``      1.072 ns     0.107 ns     0 failing    2,785,237 um2
================ ============ ============ ============ ============

The area figure counts the macros.
