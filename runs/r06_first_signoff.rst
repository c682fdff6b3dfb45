r06: first whole sign-off
=========================

``signoff run signoff/ftc.toml -j 10`` on the routed design of ``r05``
(layout of commit ``dad837f``), in ``func`` and ``shift`` at SS, TT and
FF. The first run failed three checks:

::

    FAIL  structure    5 of 6 items passed
            fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.011376 ns (at least 0), ing_data[447] to u_ingress.in_data[447]$_DFF_P_/D; 27 of 20982 endpoints miss
            fail hold/shift/TT: -0.010016 ns (at least 0), ing_data[447] to u_ingress.in_data[447]$_DFF_P_/D; 191 of 20982 endpoints miss
            fail hold/shift/FF: -0.012228 ns (at least 0), ing_data[58] to u_ingress.in_data[58]$_DFF_P_/D; 506 of 20982 endpoints miss
    SIGNOFF FAIL ftc (not signed off): 26 passed; failed: structure, slack, record

- The two lockup latches are the ones the scan stage adds where chains 0
  and 15 change clock tree. They are now listed under ``[[allow]]`` with
  that reason.
- The shift SDC gave every functional input a minimum delay of 0 on
  ``sclk``, while the functional SDC gives the ingress bus and
  ``egr_ready`` 30 ps, which the neighbours guarantee in any mode. With the
  capture flops right at the pins and the ``sclk`` tree about 25 ps longer
  than the ``fclk`` tree, the bus missed hold by up to 12 ps. The shift SDC
  and its port limits now keep the 30 ps minimum for those inputs. The
  layout did not change.
- ``record`` failed because ``runs/signoff.csv`` did not exist yet.

The second run, with ``--record``, on the same layout:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ftc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, worst (SS, ``func``)
     - +118.5 ps
     - +118.5 ps
   * - hold slack, worst
     - -12.2 ps (``shift`` FF)
     - +3.7 ps (``shift`` FF)
   * - hold slack at TT, ``func`` and ``shift``
     - not read
     - +11.4 and +12.2 ps
   * - clock insertion at SS, ``cclk``, ``fclk``, ``rclk``, ``sclk``
     -
     - 236.5, 235.3, 239.4, 260.3 ps
   * - clock skew
     -
     - 27.7 ps
   * - power on the workload
     - 88.5 mW
     - 88.5 mW
   * - static IR drop
     -
     - 1.68%
   * - DRC, LVS
     - pass
     - pass

What the run left out or estimated, from its notes: the macro has a typical
view only, so every path through it and its power are estimates; the macro
is a black box with no layout in DRC and LVS; ASAP7 has no LVS deck, so the
metal was traced to the cells' pins and no device was extracted; DRC ran on
40 of the die's 200 windows; IR drop is fed over the 54 M7 pin shapes of
each supply, not from bumps; ``shift`` was not searched for crossings; no
run toggles ``sclk``, so the scan chains are not simulated by the command.
The project's own scan shift simulation and four-state reset simulation are
not written yet, so this run does not sign the block off.
