r56: release run of all releases from a fresh clone
===================================================

A fresh clone of ``601b49d`` beside the checkout, with an empty build
folder, ran one ``make signoff THREADS=8`` (two jobs, the sign-off command
one at a time). It took 313 minutes, with at most 24.4 GB in use, and
exited with status 0.

The same command on ``d2b4a2c`` had failed release 4.0's ``design``,
``rtl``, ``bench``, ``coverage``, ``gatesim``, ``power``, ``ir`` and
``macros`` checks from a clean checkout, because none of them found the
repaired copy of the RTL and testbench under ``build/handshake/src``::

    ftc_deep_lp:design:files: 18 named files do not exist: build/handshake/src/rtl/ftc_clock_gate.sv, ...
    ftc_deep_lp:bench:run: the design's bench: there is no file build/handshake/src/tb/ftc_model.sv

Only ``handshake-synth`` and ``lp-mutant-proofs`` made that copy, and
``make signoff`` runs neither. The release's layout is an ECO on the
start's synthesized netlist, so nothing on its path read the copy either,
and our own runs had it from earlier commands. ``make lp`` now makes the
copy, so ``signoff-lp`` and every ``lp-TARGET`` have it.

Result
------

::

    SIGNOFF PASS ftc_deep: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc_deep_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc_deep_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  goals        9 of 10 items passed, 0 s
            fail power_mw: 89.932 (at most 75) [open: 89.93 mW on the workload against at most 75.0 ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN ftc_deep_lp (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 4.0's sign-off is open on the power goal alone, which
``signoff/pending`` lists, and its ``record`` check found every figure of
``runs/signoff.csv`` again. Its figures are those of ``r54``: setup at SS
+25.4 ps, hold +9.4 ps, power 89.932 mW, mutants 26 of 30 and 17 of 20,
coverage 99.73% of lines and 99.26% of branches. Its own checks passed
after their bad cases, with the standard-cell power shown as pending
(29.396 mW against 26.9). Releases 1.0 to 3.2 passed with every own check
after its bad cases.

Checksums
---------

First eight hex digits of each file's SHA-256. Releases 1.0 to 3.2, and
release 4.0's start, repeat those of ``r43`` exactly. Release 4.0's own
files had no earlier record.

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
     - 3.0's
     - ``c4093a7a``
     - ``c7cdc53d``
     - ``b5236fb3``
   * - 3.2
     - ``fc68aaaf``
     - ``d0bdea5d``
     - ``896016fc``
     - ``25b9d34d``
   * - 4.0 start
     - ``aa53b412``
     - ``c1c72c3a``
     - ``402478f8``
     -
   * - 4.0
     - ``d8cf747a`` (patched netlist)
     - ``98a27bda``
     - ``1c79cca5``
     - ``e495f8d6``

Not run
-------

Release 4.0's LEF and ``pin_order.csv`` from the view check are
byte-equal (``cmp``) to release 3.2's of the same run. The release bars
(``SIGNOFF_FLAGS=--release``) were not set, so release 4.0's open goal did
not fail the run, as in the command that the failure was found with. The
mutant proofs were not run.
