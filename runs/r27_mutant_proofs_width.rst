r27: width check in the mutant proofs, release 3.0 proofs again, survivor 13
==========================================================================

Run ``r23`` found that the proof harness takes a port connection of the
wrong width without an error. The unpatched ingress job, with 5-bit
pointers, passed on release 3.0's 6-bit pointers while it ignored pointer
bit 5 and address bit 6. We made such a mismatch fail the job, ran release
3.0's proofs again with the check, and proved that survivor 13 changes no
port. The RTL is that of ``2001e7b``, unchanged up to ``9007bc6``, and the
release copies were made with ``make eco-source``, ``grade-source`` and
``deep-source`` into a separate build folder.

Width check
-----------

The reader leaves a connection that is narrower or wider than its port as a
silent pad or cut by default. ``tests/cases/mutants/run.sh`` now reads every
job with ``-Werror=port-width-trunc -Werror=port-width-expand`` (and on one
thread), and a job whose read fails on those errors prints its own message
with the reader's lines. The check is in ``run.sh``, so every release's copy
has it. ``deep/mutant_proofs.patch`` and ``eco/mutant_proofs.patch`` still
applied without offset or fuzz, so neither needed new context.

The bad case ``tests/cases/mutants/ingress_width_mismatch.sh`` runs the
unpatched ingress job on release 3.0's RTL and passes only when the job
fails with that message. It did::

    FAIL ingress: a port connection differs in width from its port
      ../tree/tests/cases/mutants/ingress_proof.sv:28:21: error: implicit conversion of port connection truncates from 7 to 6 bits [-Wport-width-trunc]
      ../tree/tests/cases/mutants/ingress_proof.sv:30:21: error: implicit conversion of port connection truncates from 6 to 5 bits [-Wport-width-trunc]
      ../tree/tests/cases/mutants/ingress_proof.sv:33:21: error: implicit conversion of port connection expands from 5 to 6 bits [-Wport-width-expand]
      ../tree/tests/cases/mutants/ingress_proof.sv:47:21: error: implicit conversion of port connection truncates from 7 to 6 bits [-Wport-width-trunc]
      ../tree/tests/cases/mutants/ingress_proof.sv:49:21: error: implicit conversion of port connection truncates from 6 to 5 bits [-Wport-width-trunc]
      ../tree/tests/cases/mutants/ingress_proof.sv:52:21: error: implicit conversion of port connection expands from 5 to 6 bits [-Wport-width-expand]
    0 passed, 1 failed
    width mismatch caught

With the old options the same read ended ``Build succeeded: 0 errors, 0
warnings``.

We ran the read and clock gate steps of every job of every release with the
new check, by running each copy's ``run.sh`` with a stand-in for SBY that
returns at once. All read cleanly:

.. list-table::
   :header-rows: 1

   * - Release
     - Copy
     - Jobs read
     - Width errors
   * - 1.0
     - repository
     - 10
     - 0
   * - 1.1
     - ``eco-source``
     - 10
     - 0
   * - 2.0
     - ``grade-source``
     - 10
     - 0
   * - 3.0
     - ``deep-source``
     - 16
     - 0

The proofs of releases 1.0 to 2.0 were not run again.

Release 3.0 proofs
------------------

``run.sh`` now takes job names after the work folder, so we ran the ten jobs
of ``r23`` in four work folders side by side, one thread each: the three
packer proofs alone and the other seven in a row. What each job proves is
unchanged.

.. list-table::
   :header-rows: 1

   * - Job
     - Expected
     - Verdict
     - r23 (s)
     - r27 (s)
   * - ``ingress``
     - PASS
     - PASS
     - 5
     - 8
   * - ``ingress_bad``
     - FAIL
     - FAIL
     - 2
     - 1
   * - ``facts``
     - PASS
     - PASS
     - 2
     - 2
   * - ``facts_bad``
     - FAIL
     - FAIL
     - 2
     - 2
   * - ``egress``
     - PASS
     - PASS
     - 221
     - 235
   * - ``egress_bad``
     - FAIL
     - FAIL
     - 8
     - 12
   * - ``packer_bad``
     - FAIL
     - FAIL
     - 174
     - 230
   * - ``packer_26``
     - PASS
     - PASS
     - 2090
     - 1427
   * - ``packer_91``
     - PASS
     - PASS
     - 2135
     - 2101
   * - ``packer_104``
     - PASS
     - PASS
     - 2271
     - 1750

All ten ended as expected and every edit applied exactly once. The run took
35 minutes on four threads (115 minutes on one in ``r23``), beside other runs
on the machine. The longest job used 58% of its one-hour limit.

Survivor 13
-----------

Survivor 13 holds ``ren_in`` of ``u_buffer.u_ram0.u_macro`` at 1, so macro 0
also reads in cycles without a read. ``r23`` argued that no port can see it.
We now prove it in three jobs that ``deep/mutant_proofs.patch`` adds to
release 3.0's ``run.sh``, each with a bad case:

- ``buffer_13``: one reader, two copies of macro 0's read port and two
  parsers. The word at the read address and the other seven macros are free
  inputs shared by the two copies, which covers any write sequence. It shows
  that the parser outputs are equal wherever the dictionary reads them
  (``abc pdr``).
- ``dictionary_13``: two dictionaries whose inputs differ only where
  ``buffer_13`` allows. Banks, compare and resolve stages and the outputs to
  the packer and the counters stay equal wherever they are used.
- ``packer_13``: two packers whose inputs differ only where
  ``dictionary_13`` allows. Only the compact stage's data and header may
  differ, while it holds no group, and every output word is equal.

The egress FIFO, the counters and the ring node then get equal inputs, so
every port is equal in every cycle, from any power-up state shared by the
design and the mutant. The last two jobs check one cycle from any pair of
states that their assertions allow (SBY ``bmc``, depth 2), which makes a pass
a proof by induction. The jobs ran from the ``deep-source`` copy, three side
by side. The dictionary pair ran again after a change to a comment in its
harness, and the table gives that run:

.. list-table::
   :header-rows: 1

   * - Job
     - Expected
     - Verdict
     - Time (s)
   * - ``buffer_13``
     - PASS
     - PASS
     - 76
   * - ``buffer_13_bad`` (read enable held at 0)
     - FAIL
     - FAIL, step 4
     - 8
   * - ``dictionary_13``
     - PASS
     - PASS
     - 60
   * - ``dictionary_13_bad`` (lanes of groups that are not valid taken)
     - FAIL
     - FAIL, step 1
     - 36
   * - ``packer_13``
     - PASS
     - PASS
     - 252
   * - ``packer_13_bad`` (lanes that are not valid encoded)
     - FAIL
     - FAIL, step 1
     - 223

The one-cycle checks end with ``No output asserted in 2 frames`` (55 s of
solver time for the dictionary, 230 s for the packer).

Before the checks were split by register group, the same relations gave no
verdict. In a scratch copy, ``abc pdr`` on the whole dictionary was stopped
after 50 minutes in frame 2, SMT induction (Yices, depth 2) and one ``abc
bmc3`` query over the whole dictionary were stopped after about 10 minutes,
one query over the dictionary's banks alone passed after 723 s, and one
query over the whole packer was stopped after 10 minutes. Each group alone
takes seconds to minutes. Survivor 13 can therefore leave the list of open
survivors as proved, like 23, 27, 92 and 104.

Not checked
-----------

- Scan mode: as in every mutant proof, ``scan_en`` is 0.
- The proofs of releases 1.0, 1.1 and 2.0 were not run again, only their
  read steps.
- The survivor 13 jobs exist only in release 3.0's copy, since the mutant
  check drew this edit only there.
