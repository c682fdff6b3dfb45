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
because the chip times its own drivers into the pins.

Clocks
------

The port budgets count from the mean clock arrival at the block's
registers. Each functional tree starts at its clock pin and a root mux that
selects ``sclk`` while ``scan_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin edge
     - Mean insertion at SS
   * - ``cclk``
     - south, between the buses
     - 236 ps
   * - ``fclk``
     - south-west end
     - 235 ps
   * - ``rclk``
     - north
     - 239 ps
   * - ``sclk``
     - north
     - 260 ps

The figures come from the sign-off run ``r06`` and sit below the 350 ps that
the neighbours are built to. The neighbours' own insertion counts against
the block's port budgets, so a front end or trace writer whose tree is much
shorter than 236 ps eats into the 30 ps hold margin at the ingress pins and
into the 40 ps hold that the trace writer needs.

Supply
------

VDD and VSS are interleaved M7 straps 0.544 um wide, each supply on a
10.8 um pitch, over the full height of the die. The chip's grid must connect to every
strap. The block's own static drop was 1.68% per rail at the workload's
activity, with 2 mW a macro and every strap held at the supply, so the chip's
grid down to the straps has 1.32% of the 3% limit left.

Scan
----

In shift, ``scan_mode`` and ``scan_en`` are 1, and ``sclk`` clocks every
register through the three root muxes. There are 16 chains, from
``scan_in[i]`` to ``scan_out[i]``, of 632 or 633 flops. The scan flop has
only an inverting output, so the data inverts at each flop, and a chain of
odd length gives the complement of its input at its output. Two chains
change clock tree once, through a lockup latch on the launching tree. The
chain order is written by the stitch stage to ``chains.txt`` under
``build/pnr``.

The scan ports are timed on ``sclk`` in shift, with 4 ns in and out and
30 ps of minimum input delay on the ingress bus and ``egr_ready``, whose
neighbours hold their outputs in every mode.
