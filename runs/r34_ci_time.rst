r34: CI time with the release 3.2 copy
======================================

CI runs the function checks of 1.0 and of the patched copies, the flow
through placement of 1.0 with its checks, the equivalence proof and the
early sign-off. Release 3.2 adds a fourth patched copy. With the steps one
after another, as in release 3.1, a fresh clone with the 3.2 copy added took
1,730 s beside other work. Each step now prints its wall and CPU time, and
each sign-off run its check times, so the cause showed in CI's own log.

Where the time went
-------------------

The steps ran one after another, so the total was their sum, and our
processes kept only 4.8 cores busy on average (8,241 CPU-s in 1,730 s). The
longest step was the early sign-off, 716 s, almost all of it the timing of
the placed design in ``func`` mode, which runs on one thread. It could
start only after every function run had ended. The four copies' function
runs took 637 to 662 s each at four threads, and 1.0's 203 s at eight.

Fix
---

- The flow, its checks and the equivalence proof start beside the five
  function runs, and the early sign-off starts as soon as the placed design
  exists, with six threads, its most timing jobs at once.
- Each function run takes three threads, since each kept only 1.2 to 5
  busy, and runs at ``nice`` 5, so that the early sign-off's single-thread
  timing gets a core first.

No check was dropped or changed; a failure inside a background run still
fails CI (a missing configuration gave ``verdict: none`` and FAIL).

Results
-------

All runs from fresh clones with an empty HOME.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Machine load (1 min, mean or range)
     - Result
     - Total
   * - steps in series, 3.2 copy added
     - ``2ed6a77``
     - 19.0
     - 12 passed
     - 1,730 s
   * - flow and early sign-off beside the function runs, ``-j 2``
     - ``a4515c9``
     - 18.9
     - 13 passed
     - 1,051 s
   * - ``-j 3``, niced
     - ``303ce04``
     - 18.9
     - 13 passed
     - 783 s
   * - the same script on the release 3.2 checkout
     - ``0787a3c``
     - 6 to 21, beside the release run ``r33``
     - 13 passed
     - 1,162 s

In the last run the function runs took 1,024 to 1,158 s and ended last,
because the release run held the cores; the early sign-off took 784 s from
the 3rd minute. On an idle machine the total is expected near the
placement plus the early sign-off, about 650 s, but CI was not timed on an
idle machine. One trial run's 3.2 function run stopped without a report at
174 s, ended from outside by a stop of another sign-off by process name;
CI counted it as a failure.
