Azogues-FTC integration notes
=============================

The block is one flat hard macro, ``ftc``, with a die of 197.10 x 98.55 um
(19,424 um2). Its signal pins are on M5 along the north and south edges, its
supply pins are M7 straps over the full height, and it uses no layer above
M7. These notes give what the chip needs beyond the ports and registers of
the interface specification.

Hand-off files
--------------

``make views`` writes every view from the finished layout, after ``make
final`` where the layout is out of date. Each Liberty model is written in a
session of its own with one corner and one mode loaded.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/pnr``
   * - layout
     - ``final.gds`` (the macros are drawn as empty outlines)
   * - abstract
     - ``views/ftc.lef``, every used layer blocked over the die
   * - netlist
     - ``final.v``, fill and tap cells left out
   * - parasitics
     - ``views/ftc.spef``
   * - timing, ``func``
     - ``views/ftc_func_ss.lib``, ``views/ftc_func_ff.lib``
   * - timing, ``shift``
     - ``views/ftc_shift_ss.lib``, ``views/ftc_shift_ff.lib``
   * - constraints
     - ``views/ftc_func.sdc``, ``views/ftc_shift.sdc`` as the timer reads
       them, and ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - pin order
     - ``pin_order.csv`` (pin, edge, order, layer, x and y in um)

The Liberty models hold the clock tree delays, and they leave out the
block's internal exceptions with ``-through`` or ``-to``, so a model can be
slightly pessimistic on a path that ends at a synchronizer. Every path
through a buffer macro rests on its typical view only and is an estimate.
The port drivers of the block's own constraints are left out of the models,
because the chip times its own drivers into the pins. The models hold the
block's 5% derate in their setup and hold arcs but not in their output arcs.
The chip therefore derates the models' cell delays as it derates its own
cells, and puts no derate on their checks.

``make check-views`` holds the views to the routed design. Each model, as a
cell in a wrapper, and the routed design are timed at the model's mode and
corner with the same port constraints, referred to the clock pins. Their
worst setup and hold slacks agree within 2 ps at every interface (ingress
bus, ``egr_ready``, egress outputs, ring inputs and outputs, and the scan
ports in ``shift``). The LEF's pins agree with ``pin_order.csv`` and the
final DEF in name, edge, layer and place, and its size is the fixed
outline. In run ``r11`` the largest difference was 1.7 ps (``shift``
at SS, ingress hold), which comes from the two timers, not from the model:
the layout tool's own timing of the routed design gives the model's value.

Clocks
------

The port budgets count from the mean clock arrival at the block's
registers. Each functional tree starts at its clock pin and a root mux that
selects ``sclk`` while ``scan_mode`` is 1. The mean arrival at the
registers, from the clock pin, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin edge
     - SS
     - TT
     - FF
   * - ``cclk``
     - south, between the buses
     - 238.4 ps
     - 177.3 ps
     - 143.8 ps
   * - ``fclk``
     - south-west end
     - 236.8 ps
     - 177.8 ps
     - 144.9 ps
   * - ``rclk``
     - north
     - 238.4 ps
     - 175.6 ps
     - 139.7 ps
   * - ``sclk``, in ``shift``
     - north
     - 257.8 ps
     - 192.2 ps
     - 155.7 ps

The figures are the sign-off timer's, from run ``r11``. At SS the
latest register sees ``cclk`` 251.6 ps and ``sclk`` 271.6 ps after its pin,
below the 350 ps that the neighbours are built to, and the skew within a
domain is at most 25.6 ps in ``func`` and 33.4 ps in ``shift`` (own check
``check-targets``, same run). The neighbours' own insertion counts against
the block's port budgets, as the next section gives.

Interface windows
-----------------

The port budgets hold for a neighbour whose registers see the clock edge at
the block's mean register arrival. A neighbour clock that arrives later by
d takes d from an input's setup slack and adds it to its hold slack, and
does the opposite for an output. The table gives, for each interface, how
far the neighbour's register clock may move from the block's mean before a
budget fails in ``func`` at SS, TT or FF. Each edge is the least slack over
the three corners, and a positive time is a later neighbour.

.. list-table::
   :header-rows: 1

   * - Interface
     - Least setup slack
     - Least hold slack
     - Window of the neighbour's clock
   * - ingress bus (in)
     - 255.3 ps (SS)
     - 9.3 ps (SS)
     - -9.3 to +255.3 ps
   * - ``egr_ready`` (in)
     - 138.7 ps (SS)
     - 48.7 ps (FF)
     - -48.7 to +138.7 ps
   * - egress outputs
     - 181.5 ps (SS)
     - 24.3 ps (FF)
     - -181.5 to +24.3 ps
   * - ring inputs
     - 4,916.0 ps (SS)
     - 6.9 ps (FF)
     - -6.9 to +4,916.0 ps
   * - ring outputs
     - 5,730.0 ps (SS)
     - 49.1 ps (FF)
     - -5,730.0 to +49.1 ps

The slacks include the 30 ps setup and 10 ps hold uncertainty and the 5%
derate. Each is the lesser of the sign-off timer's worst slack at the
interface's ends and our own timing of the port paths alone, which differ
by up to 5 ps. The figures come from run ``r11`` (``make
port-windows``), and run ``r10`` gave the same.

One neighbour serves both directions of the ring, and the trace writer
both drives ``egr_ready`` and takes the egress outputs, so their windows
combine:

- front end: its registers' clock from 9.3 ps before to 255.3 ps after the
  block's mean register arrival;
- trace writer: from 48.7 ps before to 24.3 ps after;
- ring neighbours: from 6.9 ps before to 49.1 ps after.

The chip's tree must keep each neighbour's register clock inside its window
at every corner. In practice the neighbours' trees are balanced to the
block's mean insertion above, so that the chip's skew between a neighbour
and the block stays inside these figures together with the chip's own
uncertainty.

The narrowest window is the ring's, 56 ps wide, which is wider than the
10 ps hold uncertainty. Its early side is not: a ring neighbour clocked more
than 6.9 ps before the block's mean fails hold at FF on ``ring_in_data``
into the ring node's registers, and a front end clocked more than 9.3 ps
early fails hold on ``ing_data`` into the capture register. Both early
edges are below the hold uncertainty, and we list them as an integration
risk. A chip whose tree cannot hold these neighbours that close adds hold
delay ahead of the pins.

Supply
------

VDD and VSS are interleaved M7 straps 0.544 um wide, each supply on a
10.8 um pitch, over the full height of the die. The chip's grid must
connect to every strap. The block's own static drop was 1.68% per rail
(11.8 mV) at the workload's activity of 87.7 mW, with 2 mW a macro and every
strap held at the supply (sign-off, run ``r11``). The chip's grid
down to the straps therefore has 1.32% of the 3% limit left. The drop
through the macros rests on their typical view and is an estimate.

Scan
----

In shift, ``scan_mode`` and ``scan_en`` are 1, and ``sclk`` clocks every
register through the three root muxes. There are 16 chains, from
``scan_in[i]`` to ``scan_out[i]``, of 632 or 633 flops. The scan flop has
only an inverting output, so the data inverts at each flop, and a chain of
odd length gives the complement of its input at its output. Two chains
change clock tree once, through a lockup latch on the launching tree. The
chain order is written by the stitch stage to ``chains.txt`` under
``build/pnr``. In run ``r11`` the scan shift simulation of the routed
netlist passed every chain (zero delay), and the chains' lengths differ by
0.16%.

The scan ports are timed on ``sclk`` in shift, with 4 ns in and out and
30 ps of minimum input delay on the ingress bus and ``egr_ready``, whose
neighbours hold their outputs in every mode.

Release 1.1
-----------

Release 1.1 is an ECO on the release 1.0 layout. Outline, pins, pin order,
supply straps and the place of every 1.0 cell stay as they were, so the
chip's floorplan, grid and pin connections of 1.0 serve it unchanged.
``make eco-views`` writes its views in the same form as 1.0's, under
``build/eco/pnr`` in place of ``build/pnr``, with ``chains.txt`` there
giving the new chain order.

What the chip sees differently, from run ``r12``:

- The ring interface's window is -7.6 to +49.2 ps (1.0: -6.9 to +49.1 ps),
  the trace writer's -49.3 to +24.3 ps and the front end's -9.3 to
  +255.3 ps. The ring's early edge is still below the 10 ps hold
  uncertainty, and the risk above stands.
- The ring tree's latest register is at 264.4 ps at SS (1.0: 241.4 ps) and
  the tree's skew is 28.5 ps, because four new flops load the clock net of
  the ring's status gate. The ring's mean register arrival, which the
  windows count from, hardly moves.
- The chains hold 632 to 638 flops. Eleven new flops are stitched into
  chains of their own domain, so no chain changes domain where it did not
  before.
- The static drop is 1.68% per rail, as in 1.0, at 87.7 mW.

Software needs no restore sequence after a core reset any longer
(Azogues-FTC interface, section Automatic apply). The trace reader must take a
record with the loss bit as the start of a new stretch of the trace for
counting flits. The decoder keeps its banks across it, and clears them only
for a record whose last word has bit 6 set.

Release 2.0
-----------

Release 2.0 runs ``cclk`` at 1.2 GHz (833 ps). It is built again from its
RTL in the same outline, with the pins, pin order, macro places and supply
straps of release 1.1, so the chip's floorplan and grid serve it unchanged.
``make grade-views`` writes its views in the same form under
``build/grade/pnr``, and ``make grade-check-views`` holds them to its routed
design. The chip's ``cclk`` must be defined at 833 ps, and the block's
``func`` constraints give that period when ``CCLK_PERIOD`` is 833. The
figures below are the sign-off timer's from run ``r16``.

Mean register arrival from the clock pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``cclk``
     - 241.0 ps
     - 179.5 ps
     - 145.9 ps
   * - ``fclk``
     - 239.1 ps
     - 178.5 ps
     - 144.6 ps
   * - ``rclk``
     - 231.6 ps
     - 171.5 ps
     - 137.3 ps
   * - ``sclk``, in ``shift``
     - 271.7 ps
     - 203.0 ps
     - 165.0 ps

At SS the latest register sees ``cclk`` 252.5 ps and ``sclk`` 283.9 ps after
its pin, and the skew within a domain is at most 20.0 ps in ``func`` and
36.4 ps in ``shift`` (own check ``check-targets``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Least setup slack
     - Least hold slack
     - Window of the neighbour's clock
   * - ingress bus (in)
     - 232.0 ps (SS)
     - 16.1 ps (FF)
     - -16.1 to +232.0 ps
   * - ``egr_ready`` (in)
     - 30.5 ps (SS)
     - 73.4 ps (FF)
     - -73.4 to +30.5 ps
   * - egress outputs
     - 92.0 ps (SS)
     - 29.1 ps (FF)
     - -92.0 to +29.1 ps
   * - ring inputs
     - 4,912.6 ps (SS)
     - 9.9 ps (FF)
     - -9.9 to +4,912.6 ps
   * - ring outputs
     - 5,717.2 ps (SS)
     - 51.0 ps (FF)
     - -5,717.2 to +51.0 ps

The combined windows are -16.1 to +232.0 ps for the front end, -73.4 to
+29.1 ps for the trace writer and -9.9 to +51.0 ps for the ring
neighbours. The trace writer's late edge is now set by two checks about
30 ps from it, the egress outputs' hold at FF and the setup of
``egr_ready`` at SS, which fell with the shorter period. The ring's early
edge is still below the 10 ps hold uncertainty, and the risk above stands.

The block's static drop is 1.79% per rail (12.5 mV) at the workload's
93.4 mW, 5.7 mW more than release 1.1, most of it in the macros' clock pins,
which now see ``cclk`` 20% more often. The chip's grid down to the straps
has 1.21% of the 3% limit left. The chains hold 632 or 633 flops, and two
change tree once through a lockup latch, as in release 1.0.

Release 3.0
-----------

Release 3.0 has the function, ports, register map, clocks and pin order of
release 2.0 with a 32-flit buffer, in a larger outline: a die of 200.34 x
100.17 um (20,068 um2), core 196.02 x 95.85 um, 2.16 um from core to die,
with the same layers and supply pins. The pins keep their edges and order.
On the south edge the ingress bus spans x = 0.92 to 112.57 um and the egress
bus 114.88 to 199.88 um, with ``cclk`` at 113.58 um and ``fclk`` at
0.44 um. On the north edge the ring pins span 88.09 to 112.28 um and the
chains' pins 7.69 to 192.68 um. ``pin_order.csv`` under ``build/deep/pnr``
gives every place. ``make deep-views`` writes the views there in the same
form, ``make deep-check-views`` holds them to the routed design, and the
chip's ``cclk`` is defined at 833 ps as for release 2.0. The figures below
are the sign-off timer's from run ``r21``.

Mean register arrival from the clock pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``cclk``
     - 257.4 ps
     - 190.6 ps
     - 153.9 ps
   * - ``fclk``
     - 257.1 ps
     - 191.7 ps
     - 154.9 ps
   * - ``rclk``
     - 251.8 ps
     - 186.5 ps
     - 149.1 ps
   * - ``sclk``, in ``shift``
     - 287.3 ps
     - 213.9 ps
     - 173.2 ps

At SS the latest register sees ``cclk`` 269.6 ps and ``sclk`` 299.5 ps
after its pin, and the skew within a domain is at most 24.2 ps in ``func``
and 50.3 ps in ``shift`` (own check ``check-targets``). The trees carry a
repeater on every 60 um of trunk, which adds about 15 ps of insertion
against release 2.0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Least setup slack
     - Least hold slack
     - Window of the neighbour's clock
     - Release 2.0
   * - ingress bus (in)
     - 244.8 ps (SS)
     - 15.7 ps (FF)
     - -15.7 to +244.8 ps
     - -16.1 to +232.0 ps
   * - ``egr_ready`` (in)
     - 35.6 ps (SS)
     - 72.4 ps (FF)
     - -72.4 to +35.6 ps
     - -73.4 to +30.5 ps
   * - egress outputs
     - 94.8 ps (SS)
     - 28.5 ps (FF)
     - -94.8 to +28.5 ps
     - -92.0 to +29.1 ps
   * - ring inputs
     - 4,834.3 ps (SS)
     - 10.4 ps (FF)
     - -10.4 to +4,834.3 ps
     - -9.9 to +4,912.6 ps
   * - ring outputs
     - 5,700.2 ps (SS)
     - 47.8 ps (FF)
     - -5,700.2 to +47.8 ps
     - -5,717.2 to +51.0 ps

The combined windows are -15.7 to +244.8 ps for the front end, -72.4 to
+28.5 ps for the trace writer and -10.4 to +47.8 ps for the ring
neighbours. Every early edge is now at or above the 10 ps hold
uncertainty.

The block's static drop is 1.64% per rail (11.5 mV) at the workload's
97.8 mW, with 2.5 mW counted for each macro. The 128-word macros' internal
power in their typical view is higher than the 64-word ones' (67.9 mW for
the eight against 63.9 mW), and the larger die spreads the current, so the
drop is below release 2.0's 1.79%. The chip's grid down to the straps has
1.36% of the 3% limit left. The chains hold 633 or 634 flops, and two
change tree once through a lockup latch.

After overlapping ``fclk`` and ``cclk`` resets a beat 0 is accepted from
96 ``fclk`` cycles after both pins are high (64 in release 2.0). Every other
recovery bound and the reset lengths are those of release 2.0
(Azogues-FTC interface, section Release 3.0).



Release 3.1
-----------

Release 3.1 is release 3.0 with 481 spare cells and 39 tie cells in 33
clusters, placed in free sites of release 3.0's routed layout (plan, section
Spare cells after release 3.0). The outline, pins, pin order, the place and
master of every release 3.0 cell, the clock trees and the wiring on M4 to M7
are release 3.0's. The spares and ties take 70.5 um2, 0.82% of the standard
cell area, and are named ``spare_*`` in the netlist. ``make spares-views``
writes the views under ``build/spares/pnr``.

What changed against release 3.0's views, from run ``r26``:

- GDS, DEF and netlist: the spares, their ties and the 39 tie nets, on M1 to
  M3. Fill gave way under the spares.
- SPEF: the 39 tie nets.
- LEF: the same pins and obstructions. Only the order of the pins in the
  file differs.
- Liberty: the same arcs. The model writer's tables moved by up to 1.9 ps
  (the ring inputs' setup constraint at SS), because the first index of its
  tables moved slightly. The routed design's timing moved by under 0.1 ps,
  and the view check holds each model to it.
- The shift-mode constraints hold the spare flops' SE pins at 1 as well, as
  they hold every scan flop's. The spare flops have no clock, so nothing is
  timed through them.
- ``pin_order.csv``: unchanged.

A metal-only fix on release 3.1 keeps the LEF, the pins and the base
layers, so the chip keeps its floorplan and the block's cells, and takes
new metal and a new GDS, netlist, SPEF and Liberty models. The spares stand
in free sites, so they add leakage only.

Release 3.2
-----------

Release 3.2 is release 3.1 with a fix in the ring node made in metal alone.
A command written behind a transfer left over from a ring reset is held
instead of ignored, the node's own apply goes before a held command, and
``ID`` reads 0x46544302 (interface specification, section Release 3.2). The
outline, pins, pin order, the place and master of every cell, fill
included, the clock trees, the scan chains and the wiring on M5 to M7 are
release 3.1's. The edit reconnects pins of existing cells and spares and
adds no cell. ``make metal-views`` writes the views under
``build/metal/pnr``.

The block is pin- and LEF-compatible with release 3.1. The chip keeps its
floorplan, grid and pin connections, and a wafer held before metal can take
the fix.

What changed against release 3.1's views, from run ``r32``:

- GDS, DEF and netlist: 4 spares put to use and 16 changed nets, routed on
  M4 and below.
- SPEF: the changed nets.
- Liberty for ``func`` and ``shift`` at SS and FF: new models with the same
  arcs.
- LEF and ``pin_order.csv``: release 3.1's, unchanged.

The masks that change, from the ECO report, are M1, V1, M2, V2, M3, V3 and
M4. Every other mask, the base layers included, is release 3.1's.

Releases 3.1 and 3.2 share their base layers, so software tells them apart
by the revision in ``ID`` byte 0 (bits 7:0), which is 0x01 for releases 1.0
to 3.1 and 0x02 for release 3.2.

Release 4.0
-----------

Release 4.0 is release 3.2's function with three repairs in the reset
handshakes, in a new layout that takes less power: each buffer macro's read
and write clocks are gated to the cycles in which that macro is accessed,
and the dictionary's lane data registers are clocked only on valid slots.
The repairs come into that layout as an ECO and show only around resets
(Azogues-FTC interface, section Release 4.0). A driver sees no transfer in
flight after a ring reset, and reads 0 from the snapshot registers once
``STATUS.core_in_reset`` reads 1. The outline, pins and pin order are
release 3.2's, and the LEF and ``pin_order.csv`` from ``make lp-views`` are
byte-equal to release 3.2's. Every mask changes. The views are under
``build/handshake/pnr``.

Release 4.0 is a drop-in for release 3.2 by LEF, pins and function, but not
by clock arrival. Its clock trees are new, so each domain's mean register
arrival moves, and the chip balances its clocks to release 4.0's figures
below, not to release 3.2's. Both columns come from the project's clock
arrival report on each release's sign-off parasitics (runs ``r33`` and
``r54``).

.. list-table::
   :header-rows: 1

   * - Domain and corner
     - Release 3.2 (ps)
     - Release 4.0 (ps)
     - Difference (ps)
   * - ``cclk`` at SS
     - 257.4
     - 260.2
     - +2.8
   * - ``cclk`` at TT
     - 190.6
     - 193.9
     - +3.3
   * - ``cclk`` at FF
     - 153.9
     - 157.1
     - +3.2
   * - ``fclk`` at SS
     - 257.1
     - 259.4
     - +2.3
   * - ``fclk`` at TT
     - 191.7
     - 191.9
     - +0.2
   * - ``fclk`` at FF
     - 154.9
     - 154.0
     - -0.9
   * - ``rclk`` at SS
     - 252.1
     - 265.7
     - +13.6
   * - ``rclk`` at TT
     - 186.7
     - 195.0
     - +8.3
   * - ``rclk`` at FF
     - 149.3
     - 154.6
     - +5.3

The interface windows of release 4.0, in the form of the section Interface
windows, are:

.. list-table::
   :header-rows: 1

   * - Interface
     - Window of the neighbour's clock
   * - ingress bus (in)
     - -14.7 to +241.3 ps
   * - ``egr_ready`` (in)
     - -63.4 to +24.6 ps
   * - egress outputs
     - -105.1 to +25.9 ps
   * - ring inputs
     - -15.9 to +5,054.5 ps
   * - ring outputs
     - -5,725.0 to +48.3 ps

``ID`` reads 0x46544302 in both releases, so software cannot tell 4.0 from
3.2. The saving of the macros' clocks is an estimate from their typical
view, which charges a disabled clock edge as much as an access. The
workload takes 89.93 mW in release 4.0 against 97.82 mW in release 3.2,
above the goal of 75.0 mW, which stays open (README, Status).

The ``rclk`` mean is 13.6 ps later than release 3.2's at SS and 5.3 ps
later at FF. A ring neighbour still balanced to release 3.2 is then
5.3 ps early at FF against release 4.0's ring window, which starts at
-15.9 ps, so its hold still holds, but the windows assume the chip's
clocks at release 4.0's means.

Build commands
--------------

Besides ``make ci``, ``make final``, ``make views`` and ``make signoff``, the
Makefile has the commands below. Every result is under ``build/``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth``
     - ``build/synth/ftc.v`` and the cell count by unit
   * - ``make place``
     - floorplan, pins, macros, grid, taps, scan, placement, stitching and
       the placed timing reports under ``build/pnr/reports``
   * - ``make check-views``
     - the views against the routed design: each model's interface slacks
       within 2 ps, and the LEF's pins against the pin order and the DEF.
       ``make check-views-cases`` shows its two bad cases failing
   * - ``make port-windows``
     - after ``make signoff``, the window of each neighbour's clock inside
       which the port budgets hold (``build/pnr/reports/port_windows.txt``)
   * - ``make mutant-proofs``
     - formal proofs for four surviving mutants, about an hour, outside CI.
       ``make eco-mutant-proofs``, ``make grade-mutant-proofs`` and ``make
       deep-mutant-proofs`` run them on the 1.1, 2.0 and 3.0 copies
   * - ``make eco``
     - release 1.1: the patches of ``eco/`` applied to a copy under
       ``build/eco/src``, its synthesis, and the ECO stages on the 1.0
       database, giving ``build/eco/pnr/final.def``, ``final.v`` and
       ``final.gds`` and the report ``build/eco/pnr/reports/eco.txt``
   * - ``make eco-views``
     - the hand-off views of release 1.1 under ``build/eco/pnr/views``
   * - ``make eco-cases``
     - the ECO patch stage's three bad cases, each of which must stop it
   * - ``make grade-final``, ``make grade-views``, ``make grade-TARGET``
     - release 2.0: the patches of ``eco/`` and ``grade_1200/`` applied to a
       copy under ``build/grade/src``, and any 1.0 target run on it with
       ``CCLK_PERIOD=833`` and its results under ``build/grade``
   * - ``make deep-final``, ``make deep-views``, ``make deep-TARGET``
     - release 3.0: the patches of ``eco/``, ``grade_1200/`` and ``deep/``
       applied to a copy under ``build/deep/src``, and any 1.0 target run on
       it with the derivative's settings and its results under
       ``build/deep``. ``make deep-mutant-proofs`` runs the mutant proofs on
       its RTL
   * - ``make spares``, ``make spares-views``, ``make spares-TARGET``
     - release 3.1: the spare stages on release 3.0's routed database
       (``build/spares/pnr/final.def``, ``final.v``, ``final.gds``, the
       cluster table ``reports/spare_clusters.tsv``), and any 1.0 target run
       on it. ``make spares-spare-report`` gives the spare report with its
       five bad cases, ``make spares-unit-slacks`` each control unit's worst
       setup, and ``make spares-picture`` the picture of the clusters
   * - ``make metal-synth``, ``make metal-views``
     - release 3.2: the patches of ``eco/``, ``grade_1200/``, ``deep/`` and
       ``eco/metal/`` applied to a copy under ``build/metal/src`` and
       synthesized with release 3.0's settings as the equivalence reference
       (``build/metal/synth/ftc.v``), and the views of the edited release
       3.1 database under ``build/metal/pnr``

``make signoff`` builds and signs off the five releases in one make with
two jobs (``SIGNOFF_JOBS=1`` runs one thing at a time). A release's
sign-off starts once its own layout and the layout that its frozen check
reads are built: 1.1's for 2.0, 2.0's for 3.0 and 3.0's for 3.1. The jobs
take turns at the sign-off command, which needs about half of the machine's
memory. For release 1.0 it runs ``make final``, the
whole sign-off, then the own checks (``make own-checks``: ``scan-shift``,
``reset-x``, ``check-targets``, ``check-targets-cases``, ``check-views`` and
``check-views-cases``) and the port windows. It does the same for each later
release:

- Release 1.1 (``make signoff-eco``): ``make eco``, the sign-off of
  ``signoff/ftc_eco1.toml``, ``make eco-cases``, and the own checks and port
  windows on the ECO.
- Release 2.0 (``make signoff-grade``): the sign-off of
  ``signoff/ftc_1200.toml``, the drain bad case, the own checks, the port
  windows, the crossing slacks, and the clock slews at every corner with
  their bad case.
- Release 3.0 (``make signoff-deep``): the same as 2.0 with the depth bad
  case in place of the drain one, and the clock slews held at every tree
  pin.
- Release 3.1 (``make signoff-spares``): ``make spares``, the sign-off of
  ``signoff/ftc_deep_spares.toml``, the own checks, the spare report, the
  port windows, the crossing slacks, the unit slacks and the clock slews at
  every tree pin with their bad cases.

It fails if any part fails. ``SIGNOFF_FLAGS=--release`` applies the release
bars.
