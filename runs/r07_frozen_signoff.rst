r07: own checks, RTL freeze and sign-off of the frozen design
=============================================================

The project's own checks were run first on the layout of ``r05``. The
four-state reset simulation failed on the RTL and on the routed netlist:

::

    reset_x: ring_out_write is x at  80.000 ns, in reset, where it must be 0 or 1
    reset_x: ring_out_done is x at  80.000 ns, in reset, where it must be 0 or 1
    reset_x: egr_valid must be 0 from   4.000 ns, 597 samples, 0 failed
    reset_x: ring_out_valid must be 0 from  80.000 ns, 53 samples, 0 failed

The ring node loaded the word register's write and done bits only on a valid
word, so both stayed unknown after reset until the first ring word arrived.
Commit ``31d1449`` clears them in reset, which was the last RTL change, and
the RTL is frozen there. Commit ``ff7e428`` fixes the outline at the size
that the floorplan stage had derived, and the layout was rebuilt from
synthesis with ``make final`` on the content of commit ``8c355b2`` (5
minutes on 8 threads).

``make signoff SIGNOFF_FLAGS=--record`` then ran the whole sign-off in
``func`` and ``shift`` at SS, TT and FF, and the own checks:

::

    PASS  slack        36 of 36 items passed, 370 s
    PASS  clocks       16 of 16 items passed, 1237 s
    PASS  mutants      2 of 2 items passed, 937 s
    SIGNOFF PASS ftc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 16 chains, 833 edges
    reset-x rtl: pass
    reset-x netlist: pass
    ERROR: chain 0 breaks after 6 flops
    ERROR: 5224 scan flops are on no chain, such as u_counters.cfg_enable\[0\]$_DFFE_PP_
    make[1]: *** [Makefile:232: check-targets] Error 1

The targets check failed while the scan shift simulation passed every chain,
so the fault was in the check. Timing repair had put inverter pairs on 15
chain links (``u_ingress.drop_gray[0]`` to the flag synchronizer, for one),
and the trace followed only buffers. The trace now passes inverters too
(commit ``4725170``). ``make own-checks`` on the same layout then passed
every target, and each bad case failed as it must.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r06`` (layout of ``dad837f``)
     - ``r07`` (layout of ``8c355b2``)
   * - cells after synthesis
     - 50,093
     - 50,246
   * - cells placed, area
     - 59,707, 8,537 um2
     - 59,002, 8,462 um2
   * - setup slack, worst (``func`` SS)
     - +118.5 ps
     - +107.3 ps
   * - hold slack, worst
     - +3.7 ps (``shift`` FF)
     - +6.3 ps (``shift`` FF)
   * - hold slack at TT, ``func`` and ``shift``
     - +11.4 and +12.2 ps
     - +10.5 and +7.8 ps
   * - insertion, latest register at SS (own check)
     - not checked
     - 251.6 ``cclk``, 245.7 ``fclk``, 241.4 ``rclk``, 271.6 ``sclk``
   * - skew within a domain at SS (own check)
     - not checked
     - 25.6, 18.1, 5.8 in ``func``, 33.4 in ``shift``
   * - hold buffers (own check)
     - 3.0% in the flow report
     - 248 um2, 2.94% of the cell area
   * - SLVT share (own check)
     - 6.7% in the flow report
     - 2.2%
   * - chains (own check)
     - 632 to 633 in the stitch log
     - 632 to 633 traced, 0.16% apart
   * - starting utilization (own check)
     - 52.9% in the floorplan log
     - 52.9%
   * - static IR drop
     - 1.68%
     - 1.68%
   * - power on the workload at TT
     - 88.5 mW
     - 87.7 mW
   * - coverage, lines and branches
     - pass
     - 99.7% and 99.1%

Hold buffers by cause, from ``reports/hold_buffers.txt``:

::

    cause             count   area_um2   share
    domain_crossing      50       3.21   0.04%
    macro_pin           527      41.41   0.49%
    scan_path          1850     109.01   1.29%
    other              1476      94.83   1.12%
    total              3903     248.46   2.94%
    budget                      676.98   8.00%

What was left out or estimated: the macro has a typical view only, so paths
and power through it and the IR drop are estimates; ASAP7 has no LVS deck and
the command traced metal to the cells' pins; DRC ran on 40 of the die's 200
windows; IR drop is fed over the M7 pin shapes; the command did not search
``shift`` for crossings and toggles no ``sclk`` (the own scan shift
simulation covers the chains, at zero delay); the four-state run checks
reset with idle ports only. Two RTL lines and two branches are not covered:
the reader's pointer step down in ``rtl/ftc_reader.sv`` and the ring word's
implicit else branch, which the word's clock gate never clocks. The mutant
check passed with five survivors (7, 23, 26, 91 and 104), still argued
unreachable but not proved.
