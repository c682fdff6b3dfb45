r31: the metal-only edit of release 3.2
=======================================

The 3.2 RTL was synthesized with release 3.0's settings and its ring node
compared with release 3.0's netlist (plan, section Metal-only fix after
release 3.1). The edit list was written by hand on release 3.1's final
netlist, and the edited netlist was compared with the 3.2 synthesis once
more by biased random simulation of every ring node register input before
any layout step ran (no difference). The scratch script of both comparisons
is not kept; the sign-off's ``equiv`` check proves the result.

First edit, on the RTL of ``6c92ab5``
-------------------------------------

The first list had 17 pin connections, four spares (NOR2, NAND2, INV,
AOI21 of the ring node's cluster) and 16 changed nets. The edit stage found
no changed net with wire on V4 to M7, the route stage routed the 16 nets on
M2 to M4 in 15 s with 0 violations, and the whole sign-off of that layout
gave::

    PASS  frozen       11 of 11 items passed, 410 s
    PASS  equiv        6 of 6 items passed, 418 s
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for ftc_deep_metal: run once with --record, and commit it
    SIGNOFF FAIL ftc_deep_metal (not signed off): 29 passed; failed: record

Its finish stage was the finish script of the other branch of work before
it was merged, run by hand; the layout was not kept.

The directed case of run ``r30`` then found two faults in that RTL, and
``41c6f27`` fixed both (toggle held in reset, held command waits while the
core is in reset).

Final edit, on the RTL of ``41c6f27``
-------------------------------------

Ten ring node inputs differ from release 3.0's netlist. The list
``eco/metal/edits.tsv`` has 19 pin connections:

.. list-table::
   :header-rows: 1

   * - Spare or pin
     - Joins
     - Distance to the logic it joins
   * - ``spare_ring_11`` AO32 (RVT), B inputs left tied, so an AND3
     - held, not armed, no core reset, into ``_059455_/A``
     - 7.29 um
   * - ``spare_ring_12`` NAND2 (RVT)
     - inverted ring reset and the own start's OR4, into
       ``own_transfer``'s D
     - 6.75 um
   * - ``spare_ring_17`` INV (RVT)
     - ``ID`` decode, into ``_059584_/A3`` (bit 0)
     - 9.18 um
   * - ``spare_ring_9`` AOI21 (RVT)
     - core in reset, ``STATUS`` decode and ``ID`` decode, into
       ``_059591_/E`` (bit 1)
     - 11.83 um
   * - ``_059453_/C``
     - to ``spare_tie_net_ring_0`` (own start without held)
     -
   * - ``_073311_/A2``
     - from the synchronized acknowledge to the toggle (toggle holds in
       reset)
     -

The distance is the largest Manhattan distance, cell origin to cell origin,
from the spare to any other cell on its nets. Each spare's output has a free
M2 track over its M1 bar. 477 spares are left; the ring node's cluster
is no longer complete (one NAND2, INV and AOI21 short) and 32 of 33
clusters are.

``make metal THREADS=8`` ran the edit, route, finish and report stages in
2 min 18 s, after release 3.1 had rebuilt to its checksums with the shared
finish and route scripts (final DEF ``c4093a7a``, netlist ``c7cdc53d``, GDS
``b5236fb3``). The route stage held 61,550 nets and routed 19, with 0
violations, in 15 s on 4 threads. Release 3.2's outputs: final DEF
``d0bdea5d``, netlist ``896016fc``, GDS ``25b9d34d`` (first eight hex
digits of SHA-256).

ECO report
----------

::

    nets kept           61550 of 61550
    components kept     all
    nets changed        19
    masks that change   M1 V1 M2 V2 M3 V3 M4

.. list-table::
   :header-rows: 1

   * - Net
     - Layers before
     - Layers after
   * - ``_007349_``, ``_010113_``, ``_019409_``, ``_033218_``
     - M1 to M4
     - M1 to M4
   * - ``_019134_``, ``_019775_``, ``_019783_``, ``_019889_``,
       ``spare_tie_net_ring_0``, ``spare_tie_net_ring_1``
     - M1 to M3
     - M1 to M4
   * - ``_019407_``, ``_019776_``, ``_019907_``
     - M1 to M3
     - M1 to M3
   * - ``_019135_``
     - M1 to M3
     - M1, V1, M2
   * - ``_019905_``
     - M1, V1, M2
     - M1, V1, M2
   * - ``metal_net_bit1_off``, ``metal_net_held_waits``,
       ``metal_net_not_id``
     - (new)
     - M1 to M4
   * - ``metal_net_own_transfer_d``
     - (new)
     - M1 to M3

Every other net keeps its DEF text, and no component changed. The stage
repeats were not run twice in the checkout; the release run repeats them
from a fresh clone.
