r14: the mutant proofs on the release 1.1 RTL
=============================================

The mutant check of release 1.1 leaves survivors 6, 23, 26, 92 and 105.
Survivor 6 changes only ``STATUS.busy`` in a ring reset that overlaps a
core reset, which the interface leaves free (``runs/r12_eco_1_1.rst``).
The others are the edits that ``runs/r09_mutant_proofs.rst`` proved on the
1.0 RTL. Those jobs do not run on the 1.1 RTL unchanged: the ingress job
failed at step 1, because its shared power-up state lacks the new register
``loss``, and the packer has a new input and new registers that its harness
does not know.

``eco/mutant_proofs.patch`` brings the harnesses to the 1.1 RTL (see
``tests/cases/mutants/README.rst``, Release 1.1). The patched jobs ran one
at a time on one thread, in a copy of the tree with ``eco/rtl.patch`` (as
released in 1.1) and this patch applied::

    pass ingress: PASS as expected, 7 s
    pass ingress_bad: FAIL as expected, 2 s
    pass facts: PASS as expected, 1 s
    pass facts_bad: FAIL as expected, 1 s
    pass egress: PASS as expected, 283 s
    pass egress_bad: FAIL as expected, 15 s
    pass packer_bad: FAIL as expected, 241 s
    pass packer_26: PASS as expected, 1412 s
    pass packer_91: PASS as expected, 1584 s
    pass packer_104: PASS as expected, 1882 s
    10 passed, 0 failed

The whole run took about an hour and a half, and the longest job used 52%
of its one-hour limit. A first version that held the slots' loss flags
equal only where the start flag must be also passed, but its packer_91 job
took 48 of its 60 minutes, so we held them equal in every slot and ran the
whole set again; the figures above are from that second run.

``make eco-mutant-proofs`` runs the same jobs in ``build/eco/src``. We
started it once to see it apply the patch and run: the first six jobs
passed as expected, and we stopped it before the packer jobs, which the run
above covers.
