r36: release 4.0's RTL before the layout
========================================

``lp/rtl.patch`` on the 3.2 copy (commit ``f97c75a``) puts two library
clock gates beside each buffer macro, one on its read clock enabled by the
net on its ``ren_in`` and one on its write clock enabled by the net on its
``wen_in``, both opened by ``scan_en`` in shift. Each macro instance keeps
its enables, so a fault on a gate's enable also changes the macro's
accesses. The dictionary's compare and resolve stages give each lane's
field and other bytes a gate of their own, enabled by the advance, the
group's valid flag and the lane's valid flag. Every enable comes from
registers that are reset or from ports.

Two assertions in each ``ftc_buffer_ram`` hold the gates to their intent:
a toggle on each gated edge must change exactly in the cycles whose clock
edge had an access or the test enable. They run in every bench run.

Bench
-----

``signoff run signoff/ftc_deep_lp.toml --only bench`` on the locked 3.2
testbench, unchanged::

    PASS  bench        18 of 18 items passed, 37 s
    figures: bench_cycles_per_flit=4.801 bench_drain_cycles_per_flit=4 bench_flits_before_refusal=34

All twelve runs passed with the latency assertion, the deadlock check, the
throughput figures and every reset run, and with the new assertions.

Mutants and coverage
--------------------

``--only mutants,coverage`` on the 4.0 copy, before any layout::

    PASS  coverage     3 of 3 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 280 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 3.2 (``r33``)
   * - mutants caught, all
     - 27 of 30 (90%), 2 proved equivalent
     - 27 of 30 (90%)
   * - mutants caught, control
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - line coverage
     - 99.74% (753 of 755)
     - 99.73%
   * - branch coverage
     - 99.26% (269 of 271)
     - 99.25%

The survivors are 13, 23, 27, 92 and 104, as in releases 3.0 to 3.2. None
lies in the new gating. Survivor 13 is the same fault as before, the read
enable stuck at 1 on ``ren_in`` of ``u_buffer.u_ram0.u_macro``, now at line
36 of ``ftc_buffer_ram.sv``. In release 4.0 that macro gets a read clock
edge only when the read enable is 1 or ``scan_en`` is 1, so with
``scan_en`` at 0 the stuck pin changes no read.

Mutant 6 (``u_ring.ring_in_reset`` inverted at ``ftc_ring_node.sv`` line
239) is caught, as in release 3.2, and again only by the directed case's
setup check::

    BENCH FAIL [F4 setup] at 39953.635 ns (F4 ring reset in cycle 0 of the software transfer, 8 cycles, cclk reset falling 5.0 ns after its rise, apply written behind it): STATUS.busy read 0 at the first edge after the ring reset, so the cclk reset falling at 39496.635 ns left no transfer over ...

That check only makes sure that the case has made its leftover, and the
specification leaves busy free there, so mutant 6 stays listed as not
killed by a functional check.

The final RTL, with the accumulator slices of run ``r39`` and the
assertion arming of ``568e9a7``, had the same draw in the sign-off of run
``r41``: 27 of 30 and 18 of 20, lines 99.74% (757 of 759), branches
99.26%. The five survivors are the same faults, numbered 13, 22, 26, 92 and
104 there because the slices moved the draw, and mutant 6 is again caught
only by ``F4 setup``. The reset-x run of the first RTL failed on the gate
assertions before any reset, because a four-state start gave the clocks
unknown edges; the assertions now start after each side's first reset, and
the synthesized netlist did not change (``aa53b412``).

Mutant proofs
-------------

``make lp-mutant-proofs`` ran the proofs of the earlier survivors on the
final 4.0 copy (commit ``568e9a7``) with its own harness, one job at a time
on one thread, beside the release run, in about two hours::

    pass ingress: PASS as expected, 7 s
    pass egress: PASS as expected, 269 s
    pass packer_26: PASS as expected, 3300 s
    pass packer_91: PASS as expected, 1854 s
    pass packer_104: PASS as expected, 1337 s
    pass buffer_13: PASS as expected, 65 s
    pass dictionary_13: PASS as expected, 56 s
    pass packer_13: PASS as expected, 172 s
    16 passed, 0 failed

Every bad case of the harness failed as it must. So survivors 22 and 23
(the ingress beat bit), 26 and 27 (the packer's select constant), 92 and
104 (the accumulator's shift and write selects, with the slice gates in
place) and 13 (the read enable held at 1 on macro 0) are each proved to
change nothing at the ports on the 4.0 RTL. Mutant 6 stays listed.
