r55: CI with the step test
==========================

A fresh clone of ``f7a47af`` with an empty HOME ran ``.ci/run`` with
``nice`` 5, with nothing else running. Release 4.0's function checks ran on
the copy with the new case of the writer's first step, and its mutant check
passed with no pending row::

    PASS  mutants      2 of 2 items passed, 526 s
    --- release 4.0 function (lock, design, bench, coverage, mutants): pass
    15 passed, 0 failed in 534 s

A first attempt from a shell with a cleared environment stopped at
synthesis, because the flow's root variable (``FLOW_HOME``) was unset; the
machine's environment sets it, and the run above kept it.
