r42: repeated code merged and the leftover messages seen failing
=================================================================

Two items that run ``r33`` left open on release 3.2.

Repeated code
-------------

The via-shape loop of the route, metal and spare stages, the DEF section
reader of the finish and metal report stages, and the writer of the
``dont_touch`` list each became one procedure in ``flow/common.tcl``
(``foreach_wire_shape``, ``section_entries``, ``write_dont_touch``). The
metal report now reads each DEF once. One behaviour changed: the finish
stage fails on a DEF without a VIAS section, as the report already did, so
its old message for that case could no longer be reached and went.
``flow/eco/`` was not touched.

After the merge, releases 3.0 to 3.2 were built from an empty build folder
with ``make THREADS=4 spares metal`` in 9 min 16 s, at most 2.2 GB, and
every file repeated its checksum: 3.0 ``7530ee82``, ``86595576``,
``3badb6af``, ``547bad6c``; 3.1 ``c4093a7a``, ``c7cdc53d``, ``b5236fb3``;
3.2 ``fc68aaaf``, ``d0bdea5d``, ``896016fc``, ``25b9d34d``. The old
``flow/metal/report.tcl`` gave the same ``metal_eco.txt`` on that build.
The duplicates listing lost its pairs D23, D35, D42 to D45, D60 and D61.

On those DEFs both the old and the merged scripts count 61,547 nets held
by the metal route, the DEF's 61,566 less the 19 changed nets; run ``r31``
gives 61,550, which seems to come from an earlier state of its layout.

Leftover messages
-----------------

``tests/cases/metal_leftover_faults.sh`` builds the 3.2 bench on four
one-line faults of the ring node (``tests/cases/metal_leftover_*.patch``),
each acting only while a command is held behind a leftover transfer, and
passes only when the bench's first failure is the expected message.
``make metal-cases``, which the 3.2 sign-off runs, calls it after the 3.1
case::

    busy_twice: BENCH FAIL [F4 leftover busy] ... STATUS.busy read 1 at the first edge after the ring reset and fell 2 times after the command written at 10618.635 ns ...; it must fall 1 time
    busy_stuck: BENCH FAIL [F4 leftover busy] ... STATUS.busy still reads 1 41 rclk cycles after the command
    snapshot: BENCH FAIL [F4 leftover snapshot] ... the snapshot registers read 0 after busy fell at 11628.635 ns, so the snapshot command written at 11578.635 ns was lost
    settings: BENCH FAIL [F4 leftover settings] ... record of flit 2376: slot 1 (format code 1) has tag 24, which map db6db6dac688 enable 31 cannot give

The script was also run with wrong expectations and failed. Not covered:
``F4 leftover model`` depends only on whether busy reads 1 at the first
edge after the reset, which ``F4 setup`` checks first, so no RTL fault can
reach it; the snapshot message's branch for a read that never happens was
not tried; and the order of release 3.1 (a held command before the owed
apply) stops at the ring node's own assertion before any bench message.
