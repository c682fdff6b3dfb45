r01: first synthesis and the choice of ENTRIES
==============================================

The first synthesis of the full RTL, at the planned 8 entries per bank,
gave 60,146 cells (11,146 registers), 20% over the planned 50,000. The count
by unit showed where they sit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at ENTRIES 8
   * - ``u_dictionary``
     - 35,099
   * - ``u_packer``
     - 13,508
   * - ``u_egress``
     - 6,035
   * - ``u_parser``
     - 2,566
   * - ``u_counters``
     - 1,492
   * - ``u_ingress``
     - 1,267
   * - ``u_ring``
     - 663
   * - ``u_reader``
     - 125
   * - top and ``u_buffer``
     - 53

The egress is three times the plan's figure, because its four 544-bit FIFO
entries alone are 2,176 flops. The dictionary grows by about 3,600 cells an
entry. We synthesized at four values on the same RTL:

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - 4
     - 5
     - 6
     - 8
   * - Cells
     - 45,621
     - 49,540
     - 53,206
     - 60,146

ENTRIES 5 comes nearest the planned size and is the build's value. The
throughput does not depend on it. On the committed RTL of ``8814920`` the
flat netlist at ENTRIES 5 has 50,101 cells and 10,115 registers, 2.0% of
the cells SLVT (``make synth``, ``build/synth/reports/cells_by_unit.txt``).

These counts were taken on the working copy before the RTL's first commit,
and the packer and dictionary changed a little after it.
