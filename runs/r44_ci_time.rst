r44: CI time with the release 4.0 copy
======================================

CI now also runs the lock, design, bench, coverage and mutant checks on
the 4.0 copy, beside the five function runs of the earlier releases and
the flow. A fresh clone of ``29ae25a`` with an empty HOME ran ``.ci/run``
beside the release run ``r43`` (its synthesis and first layouts) and the
checkout's own checks of run ``r41``, at a machine load of 5 at the start
and 20 to 32 during the run::

    --- release 4.0 function (lock, design, bench, coverage, mutants): pass
    time: 1303 s wall, 1308 s CPU
    --- early sign-off on the placed design: pass
    load at end: 20.19 24.69 23.63
    15 passed, 0 failed in 1311 s

.. list-table::
   :header-rows: 1

   * - Step
     - Wall (s)
     - Mutants (s)
   * - function runs of 1.0, 1.1, 2.0, 3.0, 3.2 (three threads each)
     - 860 to 1,082
     - 856 to 1,077
   * - function run of 4.0 (two threads)
     - 1,303
     - 1,300
   * - early sign-off
     - 725
     -
   * - flow through placement, its checks, equivalence
     - 167
     -

The total, 1,311 s, is 1.9 minutes over the 20-minute aim, on a machine
that had the release run beside it. The 4.0 run set it: on two threads its
bench and mutants took about a quarter longer than the others' on three.
After this run the 4.0 run got three threads like the others
(``scripts/ci.sh``); the CI of the landing times that.
