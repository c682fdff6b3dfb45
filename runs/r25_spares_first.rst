r25: first spare layout of release 3.1 and its sign-off
=======================================================

The spare stages ran on release 3.0's routed database (build of ``4c56111``,
the checksums of run ``r24``), on the code of ``d8df76d``, and the
configuration ``ftc_deep_spares`` was run on the result with ``-j 8``.

Tie routes
----------

The first placement put spares into the fill runs nearest each point with
no look at the wiring above. In the scratch session that holds every other
net, the router found no way into four inputs::

    [ERROR DRT-0073] No access point for spare_egress_6/A (NAND2x2_ASAP7_75t_L).
    4 pins have none (AO332x1_ASAP7_75t_R/A3 N: 1, AOI21x1_ASAP7_75t_R/A2 FS: 1, ...)

A held M2 wire lay across each of them. We made the place stage keep, for
each input, one M2 track over the pin free of routed M2 within 60 nm. The
router then closed its own iterations, but its last check of the die found
205 violations (145 shorts, 30 end-of-line keep-out, 17 end-of-line spacing,
8 corner spacing, 5 spacing), all on M2 and all at ``SDFHx1`` and
``XOR2x1`` spares. Both cells carry M2 shapes of their own (the flop four),
and those lay under routed wires. The place stage now also holds each
master's M2 pins and obstructions clear of every routed M2 shape. With that
the route and the final check of the spliced layout found no violation::

    SPARES 61523 nets held, 46 tie nets to route
    SPARES 0 router violations on the tie nets
    FINISH 0 router violations

Every one of release 3.0's 61,523 nets kept its DEF text, and so did every
component but the 3,086 fill cells under the spares. The stages took under a
minute together, and a second run in another folder gave the same DEF and
netlist (``a7e84b94``, ``68a51333``).

Sign-off
--------

::

    FAIL  frozen       11 of 13 items passed, 332 s
        fail clock_tree: 92 changes: spare_command_0 (added), spare_command_1 (added), ...
        fail listed: 1 frozen.except names that match no change: FILLER_*
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ftc_deep_spares (not signed off): 28 passed; failed: frozen, record

The clock-tree item counts the 92 spare flops as added registers, although
their clock pins are tied low. The check leaves fill out, so the exception
for the removed fill matched nothing: ``cells_removed`` was 0. The
exception now names the spares with that reason and no fill. The record
check wants a row of ``runs/signoff.csv``, which the next run writes. Every
other check passed, with the layers M4 to M7 unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (``r21``)
     - this run
   * - setup, ``func`` SS
     - +13.347 ps
     - +13.356 ps
   * - hold, worst (FF)
     - +7.179 ps
     - +7.179 ps
   * - power
     - 97.82 mW
     - 97.82 mW
   * - ``cells_added``, ``cells_moved``, ``cells_resized``, ``cells_removed``
     -
     - 618, 0, 0, 0
   * - ``nets_rerouted``
     -
     - 46

Size
----

The layout held 40 clusters: 32 grid points (eight of them moved off a
macro into a channel), six unit clusters and one more each for the ring node
and the counters, with 572 spares and 46 ties. That is 84.7 um2, 0.99% of
the 8,584 um2 of standard cells, too near the 1% ceiling. We dropped the
eight grid points over macros, since the channels are narrow and the
writer's and the reader's clusters serve that region, and took XOR2 and
XNOR2 at x2, which are narrower than x1 and have no M2 shapes. Run ``r26``
is the layout that followed.
