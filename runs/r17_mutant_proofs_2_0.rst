r17: the mutant proofs on the release 2.0 RTL
=============================================

The mutant check of release 2.0 (run ``r16``) leaves survivors 6, 23, 27,
92 and 104. Survivor 6 is release 1.1's survivor 6, which changes only
``STATUS.busy`` in a ring reset that overlaps a core reset, where the
interface leaves the outcome free. The other four are the edits that the
release 1.1 proofs cover (1.1 numbers 23, 26, 92 and 105): the beat count
bit set where an open flit closes, one bit of the slot 0 select set in
reset, the cleared flag of slot 1 kept as the open word moves down, and
byte 57 of slot 2 always written. The grade's patch changed the packer's
word thresholds, which renumbered two of them and could have broken the
packer proofs.

``make grade-mutant-proofs`` ran the release 1.1 jobs, with
``eco/mutant_proofs.patch``, in the grade's copy (``build/grade/src``, all
patches applied), one at a time on one thread, on commit ``43020de``::

    pass ingress: PASS as expected, 5 s
    pass ingress_bad: FAIL as expected, 2 s
    pass facts: PASS as expected, 2 s
    pass facts_bad: FAIL as expected, 1 s
    pass egress: PASS as expected, 139 s
    pass egress_bad: FAIL as expected, 7 s
    pass packer_bad: FAIL as expected, 185 s
    pass packer_26: PASS as expected, 1078 s
    pass packer_91: PASS as expected, 1160 s
    pass packer_104: PASS as expected, 1498 s
    10 passed, 0 failed

Every edit applied exactly once to the grade's RTL, and every job ended as
expected in 68 minutes altogether; the longest used 42% of its one-hour
limit. The egress job covers the grade's egress, whose next state is now
formed for both values of ``egr_ready``. So the four survivors change
nothing where the ports are defined, and no test can kill them. Survivor 6
stays listed.
