r23: mutants of release 3.0 and their proofs
============================================

The mutant check of the derivative (runs ``r21`` and a check of bench and
mutants alone on the same RTL) leaves survivors 6, 13, 23, 27, 92 and 104,
86.7% of all mutants and 90% of the control mutants caught. 6, 23, 27, 92
and 104 carry the edits of release 2.0's survivors. 13 is new.

Survivor 13
-----------

The mutant check draws each mutant from the text of a line. The
derivative's patch changed line 13 of ``ftc_buffer_ram.sv``, the macro
instance, so release 2.0's mutant 13 (``read_address[1]`` inverted at
``u_ram4``, which the bench kills) became another edit::

    survivor 13 (all): rtl/ftc_buffer_ram.sv:13: u_reader.read_enable stuck at 1 at pin ren_in of u_buffer.u_ram0.u_macro

With the read enable of macro 0 stuck at 1 the macro also reads in cycles
without a read. In such a cycle the reader clears ``beat_valid``, and the
macro's word differs only if the writer has written the idle address since
it was last read, which happens only after a reset has re-aligned the
pointers. The parser takes a beat without ``beat_valid`` only on core
reset edges, which also clear ``held_valid``. The one other path, bits 15:0
of the beat into the parser's window, lies in lane 3 of group 3, the absent
slot 15, which the packer encodes as zeros and the dictionary ignores. So no
port behaviour that the interface defines can show the mutant, and no test
can kill it. This is an argument and a simulation, not a proof:

- A model of macro 0 that records each extra read returned a rewritten word
  at 18 edges, all in ``test=reset_all``.
- The egress pins logged at every change in ``test=reset_all`` were the same
  for the design and the mutant, 34,355 changes each.
- A harsher edit that inverts all 512 bits of the beat whenever
  ``beat_valid`` is 0 passed all 12 runs with the same egress logs.
- Release 2.0's mutant 13 put into the derivative is killed by its bench
  in all 12 runs, and the derivative's edit put into release 2.0 survives
  2.0's bench too.

Proofs of 23, 27, 92 and 104
----------------------------

``deep/mutant_proofs.patch`` widens the pointers and the write address in
the ingress proof's harness (``rd_gray`` and ``wr_gray`` to 6 bits, the
address to 7); the packer and egress proofs need nothing, since those units
are release 2.0's. We ran the jobs of ``tests/cases/mutants/run.sh`` in a
copy with all the derivative's patches applied, one at a time on one
thread, on the RTL of ``2001e7b``::

    pass ingress: PASS as expected, 5 s
    pass ingress_bad: FAIL as expected, 2 s
    pass facts: PASS as expected, 2 s
    pass facts_bad: FAIL as expected, 2 s
    pass egress: PASS as expected, 221 s
    pass egress_bad: FAIL as expected, 8 s
    pass packer_bad: FAIL as expected, 174 s
    pass packer_26: PASS as expected, 2090 s
    pass packer_91: PASS as expected, 2135 s
    pass packer_104: PASS as expected, 2271 s
    10 passed, 0 failed

Every edit applied exactly once. The run took 115 minutes, beside other
runs on the machine; the longest job used 63% of its one-hour limit.

The harness's reader takes a port of the wrong width without an error: the
unpatched ingress job passes on the derivative while it ignores pointer bit
5 and address bit 6, and a trial edit inverting address bit 6 passed
unpatched and failed patched. The patched jobs read cleanly with width
mismatches made errors, but the runs above used the reader's default
options, and the proofs of releases 1.0 to 2.0 were not run again with
stricter ones. This is listed as a weakness.
