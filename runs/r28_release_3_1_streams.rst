r28: a release run of version 3.1 in two streams, failed
=======================================================

We cloned commit ``8064271`` into a new folder, linked ``build/`` to an
empty folder and ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

At that commit ``make signoff`` ran two streams side by side: 1.0 and then
1.1 in one, 2.0, 3.0 and 3.1 in the other, each release after the one
before in its stream. Release 2.0's layout was finished before release
1.1's, and its sign-off failed at once in the frozen check:

::

    SIGNOFF PASS ftc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    frozen.start: there is no file build/eco/pnr/final.def
    SIGNOFF FAIL ftc_1200
    SIGNOFF PASS ftc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Cause
-----

The frozen check of each release reads the final DEF of the release before
it: 2.0 reads 1.1's, 3.0 reads 2.0's and 3.1 reads 3.0's. The streams
ordered 2.0 after nothing in the other stream, so its sign-off depended on
which layout happened to finish first. Run ``r24`` had passed only because
it built the releases one after the other.

The machine was shut down while the run was still in release 3.0, so its
time and the sums of 3.0 and 3.1 were not seen. The memory of the machine
reached 21.9 GB up to then.

Fix
---

Commit ``713f665`` makes ``make signoff`` one make with ``SIGNOFF_JOBS``
jobs (2 by default). Each release's sign-off is a target that waits for its
own layout and for the layout that its frozen check reads, so 2.0's
sign-off waits for 1.1's ECO, while the layouts of 1.0 and 2.0, and later of
3.0, are still built side by side. The sub-makes of each release run with
one job, and the sign-off command itself still runs one configuration at a
time. Run ``r29`` repeats the release with it.
