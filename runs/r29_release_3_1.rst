r29: the release run of version 3.1
===================================

Release 3.1 is cut from commit ``713f665``, the fix of run ``r28``. We
cloned that commit into a new folder, linked ``build/`` to a new empty folder
and ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

One make with two jobs built the five releases and signed them off, each
sign-off after its own layout and the layout that its frozen check reads.
It ended with exit 0 after 198 minutes (3:18:34 wall clock). A CI run from
another fresh clone of the same commit ran beside it from its 5th to its
31st minute.

Memory was sampled every 10 s over the whole machine. The peak was 24.8 GB
in the 16th minute, with the CI run going, and 22.5 GB after the CI run
ended (47th minute, a sign-off with an own check beside it). The largest single process held 9.4 GB.
The run was not faster than the serial ``r24`` with one release less,
because the five sign-offs take their turns at the sign-off command and take
about 30 minutes each, against about 10 minutes for each layout.

Sign-off
--------

::

    SIGNOFF PASS ftc_deep: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       13 of 13 items passed, 347 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ftc_deep_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

All five reports say ``release: true``, and nothing stood in
``signoff/pending``. The record check of release 3.1 compared its figures
with the row of run ``r26`` and passed. The frozen figures against release
3.0's final DEF are those of ``r26``: 520 cells added, none moved, resized
or removed, and 39 nets rerouted. The slacks of 3.1 equal ``r26``'s to the
femtosecond (setup at SS +13.357 ps, TT hold of ``shift`` +13.701 ps), and
power is 97.821 mW.

Own checks of release 3.1
-------------------------

::

    SCAN SHIFT PASS: 16 chains, 834 edges
    reset-x rtl: pass
    reset-x netlist: pass
    slvt_share_spares                      0.0119 without spares, 0.0118 with spares
    hold_buffer_share_spares               0.0365 without spares, 0.0363 with spares
    check-targets: 6 bad cases failed as they must
    check-views: 2 bad cases failed as they must
    spare-report: 5 bad cases failed as they must
    total                       520     70.523       78.625
    area share                          0.0082       <=0.01
    writer            55      19.81 g53       u_ingress.drop_gray[0]$_DFF_P_
    0 faults
    trace_writer  -72.3 to +28.5 ps, width 100.8 ps
    cclk      600.0      397.5      202.5  u_counters.snap_* -> u_ring.ring_out_data
    func  ss    tree     651 pins, worst  59.5 ps at clkbuf_leaf_2__010711_/A, 0 over 60 ps

The spare report, the cluster table, the port windows, the crossing slacks
and the clock slews at every tree pin equal those of ``r26``. The own checks
of 3.0 gave the figures of ``r24``, and those of 1.0, 1.1 and 2.0 passed,
with the combined interface windows that the integration notes give. Every
bad case failed with its message.

One figure did not repeat. The worst setup at SS into the command transfer
is 179.0 ps, where ``r26`` gave 179.8 ps on the same layout, by the same
path (``u_parser.held_index[0]`` to ``u_counters.cfg_pending``). Every other
unit figure repeats. The sign-off's parasitics repeat byte for byte when
extracted again from this run's layout (``--only parasitics`` into a folder
of its own), and the unit-slack script gives 179.0 ps on them again, while
release 3.0's run of the same script gives 179.8 ps as before. The
parasitics of ``r26`` are gone with its machine, so the cause was not
found. The move of -0.8 ps from 3.0 is inside the 1 ps that the plan
expects from the tie wires.

Repeats
-------

Every built file had the sums of the checkout's builds (first eight hex
digits of SHA-256):

.. list-table::
   :header-rows: 1

   * - Release
     - Synthesis
     - DEF
     - Netlist
     - GDS
   * - 1.0
     - ``539d3cb9``
     - ``92b5b3af``
     - ``5cb6ca08``
     - ``e320933e``
   * - 1.1
     - ``afbc8845``
     - ``ad733777``
     - ``c4bd0cf8``
     - ``5c6787f9``
   * - 2.0
     - ``963a1b5f``
     - ``73b84d44``
     - ``b86cb6aa``
     - ``74ef305d``
   * - 3.0
     - ``7530ee82``
     - ``86595576``
     - ``3badb6af``
     - ``547bad6c``
   * - 3.1
     - ``7530ee82`` (3.0's)
     - ``c4093a7a``
     - ``c7cdc53d``
     - ``b5236fb3``

The CI run from a fresh clone of ``713f665``, with an empty HOME, passed
``.ci/run`` (10 passed, 0 failed) in 1,562 s. It exceeds the 20-minute aim
because it shared the machine's 15 cores with the release run. Alone on the
same machine, a fresh clone of ``ca4f554``, which differs from ``713f665``
in documents only, passed in 1,272 s, still one minute over the aim.
