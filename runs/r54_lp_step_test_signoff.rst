r54: release 4.0 with a test of the writer's first step, signed off in the checkout
===================================================================================

Run ``r52`` failed on the mutant score: 25 of 30 caught against 85%, with
6, 13, 16, 23 and 27 alive. We looked for a test of each survivor that is
not yet proved to change nothing at the ports, added one for mutant 16, and
signed release 4.0 off again with ``make signoff-lp -o signoff-metal`` in
the checkout at commit ``2758d6a``. The layout is ``r52``'s, since only the
testbench patch and the interface specification changed.

Mutant 16
---------

The mutant takes the writer's step flag as ``step_wait`` alone. ``r52``
explained it as a clear that waits a cycle with the pointer at 0 either
way, seen only in the dropped-flit count. That was wrong. When the front
end is reset while the reader still holds after a core reset, the writer
clears its pointer and the reader keeps its own. The mutant then clears
only in every second cycle, so when its reset ends the writer can step one
edge early, and each of its n steps back to the read pointer comes one edge
early too. The reader leaves its hold one or two ``cclk`` cycles sooner, and
a beat 0 in that gap is taken by the mutant and refused by the RTL.

A scratch simulation of the RTL beside a copy with the one edit, with the
same inputs and every output compared in every cycle, found differences in
63 of 64 seeds (104 ms of simulated time, about 107,000 ``fclk`` and
``cclk`` resets, both from a start of zeros) and none in the control copy
without the edit (12 ms). Every difference lay inside what the specification
left free: the refusal window before the 96-cycle bound, and the
dropped-flit counter, which may or may not count such flits.

The interface specification (Release 4.0, Re-alignment) now gives the
edge: the write pointer stays cleared until the writer's reset ends, the
first step comes at the fifth ``fclk`` edge after ``fclk_rst_n`` rises and
the others at every second edge, so a beat 0 up to edge 2n + 5 is refused.
The same simulation checked that rule in 8,270 cases on the RTL with no
miss and a smallest margin of 0 edges, and the mutant broke it 275 times.
The rule rests on that and on a count of the synchronizer stages, not on a
proof.

The new case of the ``reset_all`` run clears both pointers, moves them to
24 to 40 by traffic, and then, for ``fclk`` resets of 40 to 47 cycles
(both parities of the clear) and five ``cclk`` phases, resets the core for
40 cycles, resets the front end right after, and sends one beat 0 on edge
2n + 5. On the sign-off's mutated build::

    +test=reset_all +signoff_mutant=16
    BENCH FAIL [D3 refusal] at 64481.697 ns (D3 refusal, pointers at 24, fclk reset of 40 cycles, phase 0): the beat 0 at 64420.965 ns, on fclk edge 53 after fclk_rst_n rose, was accepted while the writer had 24 steps to make and could end them at edge 51 at the earliest

The RTL passes all 40 cases, and the mutant misses 6 of them. The run took
6.0 s of CPU (5.9 s before), and the twelve runs 16.8 s together.

Mutant 6
--------

Mutant 6 reads the ring node's reset flag inverted. After the first
reset the flag's gate never opens again, so the flag reads 0 in every later
ring reset, and neither end of the command crossing is cleared. A second
scratch simulation of the RTL beside the edited copy, with both clocks
running, found no difference at any port over 52 M ``cclk`` cycles and
about 33,000 ``rclk`` resets, because the core answers a request within
about 3 ``cclk`` cycles, before the flag can rise. Two proofs of the ring
node and the counters under the same rules gave no verdict in 45 minutes
each, and their bad cases failed as they must.

With ``cclk`` standing still out of its reset from before a command until
after an ``rclk`` reset, the two differ: a transfer that set the toggle
to 1 ends at the reset in the RTL, and is left over in the mutant, so
``STATUS.busy`` reads 0 or 1 at the fourth edge. The interface gives busy
only while both clocks run, so a case written for this in scratch was not
added to the testbench.

Proofs of the earlier survivors
-------------------------------

``tests/cases/mutants/run.sh`` ran every job on a copy of release 4.0's
patched source at commit ``f2bce41`` (the same RTL), one job a process and
six at a time, in place of ``make lp-mutant-proofs``, which runs them in a
row. All 16 gave their expected verdict: ``ingress`` (mutant 23), the
packer jobs (``packer_26`` is mutant 27 of this draw) and the three jobs
of mutant 13 passed, and each bad case failed. The longest jobs were
``packer_91`` (2,007 s), ``packer_104`` (1,548 s) and ``packer_26``
(1,351 s).

Sign-off
--------

::

    PASS  bench        18 of 18 items passed, 386 s
    PASS  coverage     3 of 3 items passed, 374 s
    PASS  mutants      2 of 2 items passed, 878 s
    OPEN  goals        9 of 10 items passed, 0 s
            fail power_mw: 89.932 (at most 75) [open: ...]
    SIGNOFF OPEN ftc_deep_lp (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r52``
     - ``r54``
   * - mutants, all and control
     - 25 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.73%, 99.26%
     - 99.73%, 99.26%
   * - power on the workload, standard cells (mW)
     - 89.932, 29.396
     - 89.932, 29.396
   * - setup ``func`` SS, TT, FF (ps)
     - +25.4, +119.5, +162.9
     - +25.4, +119.5, +162.9
   * - hold, lowest (ps)
     - +9.4
     - +9.4

Mutants 6, 13, 23 and 27 survive, with 92, 102 and 105 in the control
draw. Every other figure equals ``r52``'s.

Own checks: the scan shift through 16 chains (633 to 634 flops), the
four-state reset on the RTL and the netlist, the targets (every target but
the standard cells' power, 29.396 mW, which is pending), the view check,
the spare report, the port windows, the unit and crossing slacks and the
clock slews passed after their bad cases failed, and the power split gave
89.932 mW with 60.535 mW in the macros. The layout, its views and their
figures are those of ``r52``. ``runs/signoff.csv`` now holds this run's
figures under ``ftc_deep_lp``.
