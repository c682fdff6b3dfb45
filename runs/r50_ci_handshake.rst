r50: CI with release 4.0's repairs as an ECO
============================================

A fresh clone of ``6cfb8f3`` with an empty HOME ran ``.ci/run`` alone on
the machine, with ``nice`` 5. The release 4.0 function checks now run on
the copy with ``eco/handshake/`` applied::

    --- release 4.0 function (lock, design, bench, coverage, mutants): pass
    15 passed, 0 failed in 578 s

CI runs no layout, so the ECO itself is not part of it; ``make signoff``
builds it (run ``r49``).
