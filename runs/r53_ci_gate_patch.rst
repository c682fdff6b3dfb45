r53: CI with the derived step flags
===================================

A fresh clone of ``f735d56`` with an empty HOME ran ``.ci/run`` with
``nice`` 5, beside the own checks of run ``r52``. Release 4.0's function
checks ran on the copy with the derived step flags, and its mutant score
is open on the row that ``signoff/pending`` now carries::

    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: ...]
    --- release 4.0 function (lock, design, bench, coverage, mutants): pass
    15 passed, 0 failed in 539 s

CI runs no layout, so the gate-level ECO is not part of it; ``make signoff``
builds it (run ``r52``).
