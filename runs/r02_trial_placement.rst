r02: trial placement at ENTRIES 8
=================================

The first placement of the full design, with scan flops swapped in and 16
chains stitched, met the clock within 9 ps (worst path from the parser's
lane registers to the dictionary's pointer distance). A later working copy
moved the packer's fill tracking, and the worst paths became the packer's
rotation:

::

    slack_ps depth clock  startpoint                     endpoint
      -104.8    18 cclk   u_packer.fill[2]               u_packer.accumulator_slot[2].data[*]

About 400 ps of each path was four levels of BUFx2 driving the rotate
select of the fill register to some 1,500 data bits. The packer was
rewritten to keep registered copies of the decoded rotate amount, one for
each 8-byte slice that a step of the rotation can reach (68 select flops,
at most 192 loads each), and to compute the spill and word counts a stage
earlier. Its latency did not change, and the earlier packer and the new one
gave the same words cycle for cycle in the unit benches.

.. list-table::
   :header-rows: 1

   * - Packer
     - Cells
     - Largest select fanout
   * - before
     - 13,128
     - 1,608
   * - after
     - 13,956
     - 280

The run's placed timing at ENTRIES 8 (WNS -104.8 ps, TNS -4,031 ps, hold
+10.7 ps at SS) was not repeated on the new packer at 8 entries; r03 places
the committed RTL at 5.
