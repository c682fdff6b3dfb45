r19: the 32-flit derivative's first layout, not routed clean
============================================================

The derivative is release 2.0's RTL with ``deep/rtl.patch``, synthesized at
833 ps with ``BUFFER_MACRO=fakeregfile_128x64`` and built by the flow with
its own outline. We ran, on the working tree after ``d393946``::

    make deep-synth deep-final THREADS=8

Synthesis gave 50,014 cells (10,133 registers, 7,728.0 um2 at scan-flop
area). The floorplan's formula put the core on 355 rows, 196.02 x 95.85 um,
at 53.09%. After the tree's repair setup was +21.3 ps and hold +9.7 ps at FF
(release 2.0: +9.3 and +9.9 ps), with no global-route overflow. Detailed
routing ended with 705 violations, and the finish stage stopped::

    [WARNING DRT-9910] 705 violations are left after 5 rounds; this layout does not close.
    ERROR: 705 router violations, see .../reports/final_drc.rpt

Cause
-----

Every violation lies within 0.1 um of the pin edge of ``u_ram5`` (x 76.52 um)
or ``u_ram7`` (x 104.11 um), both R0, on M4 (626) and M5, M6 and the vias
above (79): metal spacing 350, shorts 167, end-of-line keep-out 157. The
shorts are between signal wires and the macro's VDD and VSS bars::

    Short  net:VSS net:net8289  (76.5660, 20.9760) - (76.5850, 21.0000) on Layer M4
    Metal Spacing  net:net8362 inst:u_buffer.u_ram5.u_macro  (76.5850, 20.2560) - (76.6180, 20.2800) on Layer M4

The M5 tracks lie at 0.012 + 0.048k um. A track crosses the 0.024 um pin
shapes of ``u_ram5`` and ``u_ram7`` (at +0.006 um), and of no other macro.
There the router lands on the pin by a via, and the via's M4 enclosure runs
into the macro. The 128-word macro's M4 supply bars begin 0.048 um from the
pin edge, where the 64-word macro's begin at 0.096 um, so the landing breaks
the end-of-line and spacing rules against them. Release 2.0, with the same
macro places, routed clean. The channels were no fuller than in 2.0 (cell
density 0.50 and 0.49 in the two channels, against 0.50 and 0.56).

Fix
---

The pairs stand on a pitch that is a whole number of sites and of M5 tracks,
27.648 um (``MACRO_PAIR_GRID=0.432``) in place of 27.594 um, so every
macro's pins lie between two tracks, as the first pair's did. Run ``r21``
routes with no violation.

The clock tree stage already put a repeater on the trunks every 60 um
(``TREE_BUFFER_DISTANCE=60``, chosen on release 2.0's placement as the plan
says). Its sclk skew after the tree's repair was 61.2 ps, against 31.1 ps in
release 2.0.
