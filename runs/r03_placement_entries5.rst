r03: placement at ENTRIES 5
===========================

``make place`` on commit ``8814920``: the committed RTL at ENTRIES 5,
synthesized with scan-capable flops and instantiated clock gates, on the
floorplan derived at 53% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 50,101
   * - scan flops
     - 10,115
   * - standard-cell area, flops at scan-twin area
     - 7,732 um2
   * - macro area
     - 1,873 um2
   * - core
     - 192.78 x 94.23 um
   * - die
     - 197.10 x 98.55 um
   * - utilization
     - 52.9%
   * - setup WNS and TNS in ``func`` at SS, ideal clocks
     - +3.4 ps, 0 ps
   * - hold WNS at SS, ideal clocks
     - +6.1 ps

The worst paths run from the parser's lane registers to the dictionary's
pointer-distance registers, 17 to 20 levels deep:

::

    slack_ps depth clock  startpoint                   endpoint
         3.4    20 cclk   u_parser.lane_field[99]      u_dictionary.resolve_distance[5]
        16.1    19 cclk   u_parser.lane_field[99]      u_dictionary.resolve_distance[4]
        16.2    18 cclk   u_parser.lane_field[5]       u_dictionary.resolve_distance[1]

Each lane field bit drives about 38 comparator inputs, and the buffering of
that fan-out takes about 280 ps of the path. It is the first place to look
if the clock tree or routing costs slack. No timing repair runs before the
tree.
