r57: CI beside the release run
==============================

A fresh clone of ``601b49d`` with an empty HOME ran ``.ci/run`` with
``nice`` 5, beside the last two sign-offs of the release run ``r56``, so
its time is not the CI time of an idle machine::

    --- release 4.0 function (lock, design, bench, coverage, mutants): pass
    --- early sign-off on the placed design: pass
    15 passed, 0 failed in 1261 s
