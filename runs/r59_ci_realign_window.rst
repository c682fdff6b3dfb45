r59: CI after the first-step rule's window
==========================================

A fresh clone of ``9410989``, which changed the interface specification
alone, ran ``.ci/run`` with an empty HOME and ``nice`` 5 on an otherwise
idle machine::

    --- release 4.0 function (lock, design, bench, coverage, mutants): pass
    --- early sign-off on the placed design: pass
    15 passed, 0 failed in 940 s

The early sign-off's timing checks took 854 s of the 940, as the release
function checks ran beside them.
