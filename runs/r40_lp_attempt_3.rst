r40: release 4.0, third power attempt
=====================================

The third attempt gave the flow's slack to power. On the second attempt's
RTL, the clock-tree repair stage ran, after its setup repair and before its
hold repair, ``repair_timing -recover_power 100 -setup_margin 0``, which
takes cells down in size and threshold on paths with setup slack to spare.
The setting was only in a worktree (``flow/cts_repair.tcl`` under a
``POWER_RECOVERY`` setting) and is not kept.

``--only power,slack`` on its layout::

    PASS  slack        36 of 36 items passed, 476 s
    PASS  power        5 of 5 items passed, 589 s
    figures: power_mw=90.244 period_ns=0.833 setup_slack_ns=0.032132 hold_slack_ns=0.008763

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 2 (``r39``)
     - Attempt 3
   * - power (mW)
     - 89.934
     - 90.244
   * - standard cells (mW)
     - 29.399
     - 29.711
   * - standard-cell area after the tree repair (um2)
     - 8,475.1
     - 8,428.2
   * - standard-cell area routed (um2)
     - 8,521.0
     - 8,597.9
   * - SLVT cells after the tree repair
     - 2,335
     - 637

The recovery took 47 um2 and 1,700 SLVT cells out after the tree, but the
global-route repair put back more than it took (77 um2 more at the end),
and the workload power rose by 0.31 mW. At TT the standard cells' leakage
is 0.03 mW of the total, so what a threshold swap saves does not show, and
slower cells with slower edges switch no less charge. This attempt is not
taken on.
