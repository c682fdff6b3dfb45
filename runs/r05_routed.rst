r05: clock trees, routing and GDS
=================================

``make final`` on commit ``dad837f`` (the RTL of ``8814920`` at ENTRIES 5)
took the placed design through the clock trees, repair, global and detailed
routing, fillers and the GDS merge in 8 minutes on 8 threads. The figures
come from the flow's own extraction and timer, with the macro on its typical
view, so they are estimates until sign-off repeats them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Hold buffers
   * - clock trees
     - -18.1
     - -34.2
     - 56,588
     - 0
   * - repair after the trees
     - +35.4
     - +9.9
     - 58,233
     - 2,440
   * - global route and repair
     - +108.2
     - +8.8
     - 59,707
     - 4,009
   * - final, extracted
     - +114.3
     - +6.2
     - 59,707
     - 4,009

.. list-table:: Clock trees at SS, final
   :header-rows: 1

   * - Clock
     - Mean insertion (ps)
     - Skew (ps)
   * - ``cclk``
     - 235.7
     - 22.6
   * - ``fclk``
     - 233.1
     - 18.8
   * - ``rclk``
     - 239.1
     - 4.5
   * - ``sclk`` in shift, all trees
     - 258.2
     - 34.8

Before padding the trees reached 244, 211 and 166 ps. ``fclk`` got two pad
buffers at its root and ``rclk`` four. The ``sclk`` legs arrived within
5.2 ps of each other and needed none. The macros' clock pins sit within
7 ps of their domain's mean.

Hold buffers take 256.0 um2, 3.0% of the 8,537 um2 of standard cells,
against a budget of 8%. By cause, counted by cell type: macro pins 486
(35.5 um2), scan paths 1,615 (95.3 um2), domain crossings 41 (2.6 um2),
other 1,867 (122.7 um2, mostly port paths). The count by type includes
buffers that hold repair resized into delay cells and misses plain buffers
that setup repair added, so it is an approximation. SLVT is 6.7% of cells.

Global routing first overflowed at the mouths of the macro channels and in a
dense patch of the dictionary near (58 to 61, 58 to 65) um, at 108 to 112%
of what detailed routing can fill. Lowering the usable capacity on M4 and M6
to 0.1 and on M5 and M7 to 0.2 gave no overflow. The first detailed route
then left 9 spacing violations between back-to-back macros, whose
obstructions stood 10 nm apart after snapping. The macro pairs now keep a
gap of 0.054 um, and the router ends with 0 violations (6,324, 1,402, 228,
37, 18, 0 over its passes). The dense dictionary patch is still the tightest
place, and the cure there is placement density rather than routing capacity.
