r37: release 4.0's layout
=========================

The 4.0 RTL of ``f97c75a`` was synthesized with release 3.0's settings at
833 ps and laid out by the whole flow with release 3.0's floorplan, macro
places, pin order and trees (``make lp-base``, eight threads), and the
spare stages of release 3.1 then put their clusters into the routed base
(``make lp``).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2)
     - SLVT cells
   * - release 3.2 (the 3.2 copy, release 3.0's settings)
     - 49,966
     - 10,133
     - 9,187.9
     - 1,812 (3.6%)
   * - release 4.0
     - 50,440
     - 10,133
     - 9,209.6
     - 3,066 (6.1%)

The 4.0 netlist adds 24 clock gates (16 beside the macros, 8 in the
dictionary) and 21.7 um2, inside the band of about 77 um2 that release
3.0's 53.09% leaves below 53.5% (review W3). The targets check counts
53.19% after the scan swap. The other 450 cells are the synthesizer's
different mapping of the same logic. Each of the 16 macro gates is kept as
its own cell, so none is shared between macros.

First global route
------------------

The first run stopped in the global route stage::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    ERROR: 1 gcell edges over capacity after the repairs, see .../reports/congestion_final.rpt

The edge was on M2 at (66.7, 73.5) um, in the dictionary, with 26 nets of
the dictionary through it, two of them the clock trees of entry gates of
bank 2 (``clknet_0__010719_``, ``clknet_0__010731_``), none of a new gate.
Release 3.0 left the same region at its last overflowed edge in the fifth
round of its congestion iterations and routed. The 4.0 netlist places a
little differently there, and the router left one track over on the
adjusted capacity.

The dictionary is the block's most crowded region by design, so the fix
spreads placement by routing demand as well as timing in that region
rather than lowering the layer adjustments for the whole block.
``flow/global_place.tcl`` adds ``-routability_driven`` when
``PLACE_ROUTABILITY`` is set, which only release 4.0 sets, so no other
release's stamp or result changes (releases 3.0 to 3.2 rebuilt to their
checksums after it). The second run routed with no overflow:
``overflow_edges 0``, tightest area 108% of what detailed routing fills
(113% before).

Stages against release 3.0
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0 after global route
     - 3.0 after global route
     - 4.0 after detailed route
     - 3.0 after detailed route
   * - setup WNS at SS (ps)
     - +15.9
     - +8.0
     - +36.3
     - +6.7
   * - hold WNS at FF (ps)
     - +9.6
     - +9.0
     - +6.6
     - +3.5
   * - ``cclk``, ``fclk``, ``rclk`` mean insertion at SS (ps)
     - 277.8, 274.2, 266.5
     - 275.1, 274.5, 258.8
     - 261.9, 257.8, 260.0
     - 255.7, 256.6, 251.9
   * - ``sclk`` skew over the three trees in ``shift`` (ps)
     - 80.9
     - 60.4
     - 72.8
     - 50.3
   * - hold buffers (count, um2)
     - 4,780, 304.6
     - 4,987, 313.8
     - 4,780, 304.6
     - 4,987, 313.8
   * - standard cells, area (um2)
     - 60,475, 8,568.5
     - 60,383, 8,584.3
     - 60,475, 8,568.5
     - 60,383, 8,584.3

The ``sclk`` spread in ``shift`` grew by 22.5 ps: the ``fclk`` tree's
latest register sits at 249.9 ps in ``shift``, 57 ps before the ``cclk``
tree's 307.1 ps, where release 3.2 had 265.9 and 299.5 ps. The
targets check passes it (72.8 of 80 ps), and it is the figure nearest its
limit in this layout.

The 16 macro gates stand beside their macros' clock pins, within about
3 um of the macro's pin edge at y = 38.6 to 40.5 um, and each macro clock pin lies
within +1.2 to +15.0 ps of its tree's mean insertion after the tree
(limit 80 ps). The spare stage placed 32 clusters with 506 cells and their
ties (release 3.1: 33 clusters); five clusters moved up to 4.05 um for room.
