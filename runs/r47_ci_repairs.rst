r47: CI with release 4.0's repairs
==================================

A fresh clone of ``74b2cb8`` with an empty HOME ran ``.ci/run`` beside the
layout and sign-off of run ``r46``, with ``nice`` 5::

    --- release 4.0 function (lock, design, bench, coverage, mutants): pass
    15 passed, 0 failed in 743 s

The release 4.0 function run, with the new tests of ``lp/tb.patch``, took
738 s of wall time, its mutants 736 s of it. The early sign-off of the
placed design passed. The whole run stayed seven minutes under the 20-minute
aim while the layout ran beside it.

A second fresh clone, of ``9f95d11``, which adds the harness patch of the
mutant proofs and documents only, passed again beside the proofs::

    15 passed, 0 failed in 690 s
