r09: proofs for the surviving mutants
=====================================

The mutant check of the sign-off command passes its bars, but five mutants
survive the testbench in ``r07`` and ``r08``: 7, 23, 26, 91 and 104. No
stimulus that the interface specification allows told any of them apart at a
port where the specification defines a value, so the testbench did not
change. Four of them were then proved equivalent at those ports with the
jobs in ``tests/cases/mutants`` (``make mutant-proofs``, SBY with ``abc
pdr``).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 23
     - ``ftc_ingress``: beat count bit 0 set where an open flit closes
     - proved: no change at the unit's outputs, with the write address and
       data compared only with the write enable (job ``ingress``, 4 s)
   * - 26
     - ``ftc_packer``: bit 0 of a select copy set in reset
     - proved: same ``egr_valid`` and ``advance``, same ``egr_data`` and
       ``egr_side`` while ``egr_valid`` is 1 (``packer_26``, 1,086 s, with
       ``facts`` and ``egress``). It does load a different word into the
       egress FIFO during reset, which shows on ``egr_data`` while
       ``egr_valid`` is 0.
   * - 91
     - ``ftc_packer``: cleared flag of slot 1 kept when the open word moves
       down
     - proved, as for 26 (``packer_91``, 1,107 s)
   * - 104
     - ``ftc_packer``: byte 57 of slot 2 always written on a low write
     - proved, as for 26 (``packer_104``, 973 s)
   * - 7
     - ``ftc_ring_node``: ring reset flag inverted
     - open. It changes ``STATUS.busy`` and whether a command written just
       after a ring reset is taken, but only while a core reset overlaps a
       ring reset, where the interface specification lets a command be
       ignored or taken and lets ``STATUS`` read any value. No equivalence
       holds, and no testbench check can tell it from the specification.

The packer jobs start from independent power-up states with two cycles of
reset and assume only the group order out of the dictionary (groups 0 to 3
in consecutive advancing cycles, three lanes in group 3, group 0 first after
a reset) and the control facts that the ``facts`` job proves for the same
order. Clock gates are turned into enables on the root clock, which the
gate's latch makes equal for rising-edge registers, and scan is off. Each
kind of job has a bad case, a real observable edit, that ``abc bmc3`` must
refute within 40 cycles:

::

    pass ingress: PASS as expected, 4 s
    pass ingress_bad: FAIL as expected, 1 s
    pass facts: PASS as expected, 1 s
    pass facts_bad: FAIL as expected, 1 s
    pass egress: PASS as expected, 146 s
    pass egress_bad: FAIL as expected, 6 s
    pass packer_bad: FAIL as expected, 152 s
    pass packer_26: PASS as expected, 1086 s
    pass packer_91: PASS as expected, 1107 s
    pass packer_104: PASS as expected, 973 s
    10 passed, 0 failed

That run (about 58 minutes) used the script before its last two edits, a
one-hour limit for each job and the clearing of each job's own folder. The
first four jobs were run again with the final script and passed.

The mutant check itself gives the same figures as before: 27 of 30 mutants
caught with 1 proved equivalent by the command, and 18 of 20 control
mutants caught with 1 proved equivalent. Coverage stays at 99.7% of lines
and 99.1% of branches.
