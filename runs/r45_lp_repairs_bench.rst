r45: release 4.0's reset handshake repairs on the testbench
===========================================================

Release 4.0's RTL (``lp/rtl.patch``) was repaired in three places and its
testbench got a patch of its own (``lp/tb.patch``), applied after the RTL
patch. Every new test was run on the release 4.0 RTL from before the
repair (``72f4580``) and after it (``ae55e6b``), in Verilator as the
sign-off builds the bench.

Causes and fixes
----------------

- H1, command crossing. The core cleared its acknowledge in reset while it
  still saw the ring node's reset flag, and the node cleared its request
  toggle only while it saw the core in reset during its own reset. With the
  toggle at 1 and a ``cclk`` reset falling 8.5 ns after the first ``rclk``
  edge after the ring reset, the node's apply at the fourth edge moved the
  toggle to 0 in the same edge at which the cleared acknowledge arrived, so
  nothing was in flight and a snapshot written at the fifth edge reached
  the core in reset and was lost. Now the node's reset clears both ends:
  the node clears its toggle from the cycle after it raises its flag, and
  the core holds its acknowledge at 0 and takes nothing while it sees the
  flag.
- H2, re-alignment. A side in reset cleared its pointer on a stale view of
  the other side's hold and could step it in the next cycle. A clear now
  counts as a pointer change at both ends.
- H3, snapshot registers. The core's reset cleared them while the node read
  them without a synchronizer. They now keep their values through the
  reset, and the node reads 0 from the cycle in which it sees the reset.

The 3.2 testbench's F4 cases required a leftover transfer after
overlapping ``rclk`` and ``cclk`` resets (check ``F4 setup``), which the
repair removes::

    BENCH FAIL [F4 setup] at 41773.635 ns (F4 ring reset in cycle 0 of the software transfer, 8 cycles, cclk reset falling 5.0 ns after its rise, apply written behind it): STATUS.busy read 0 at the first edge after the ring reset, so the cclk reset falling at 41316.635 ns left no transfer over

Release 4.0's patch makes a leftover a failure in every F4 case and takes
the expected outcome of the command written behind the reset from
``STATUS.core_in_reset`` at the fourth edge.

New tests
---------

.. list-table::
   :header-rows: 1

   * - Test (bench run)
     - Before the repair
     - After
   * - H1: toggle at 0 and 1, the ``cclk`` fall swept from -20 to +16 ns
       around the first ``rclk`` edge after the ring reset, 38 cases
       (``+test=ring``)
     - ``BENCH FAIL [H1 crossing snapshot] ... busy fell 2 times``; the
       8.5 ns case with the toggle at 1 reads ``4 W 1 1 0 1 1 0`` and
       ``DROP_LO reads 0 ... where 2 flits were refused``; falls from -2 to
       +6 ns leave a transfer over
     - pass: 10 cases with the node's apply at the fourth edge, 23 with the
       command started at once and taken in reset, 5 with the apply
       starting in the cycle of the write and the command held
   * - H2: full buffer, ``fclk`` reset of 40 cycles, ``cclk`` fall 20.5 to
       23.3 ns after its rise in 0.2 ns steps (``+test=reset_fclk``)
     - ``%Error: ftc_ingress.sv:255: Assertion failed in
       ftc_tb.dut.u_ingress.read_pointer_step`` at 19,057 ns
     - pass
   * - H3: reads of the snapshot registers and ``STATUS`` around a
       ``cclk`` fall at 20 phases against ``rclk`` (``+test=reset_cclk``)
     - ``BENCH FAIL [H3 snapshot registers] ... offset 008 read at
       46878.635 ns gives 00000000 before STATUS.core_in_reset reads 1``
     - pass
   * - F4 cases to release 4.0's rules (``+test=reset_rclk``)
     - ``BENCH FAIL [F4 leftover busy] ... STATUS.busy read 1 ..., so a
       transfer was left over``
     - pass

All twelve bench runs pass after the repair, 29.5 s one after another, the
longest ``reset_all`` at 11.4 s. The new tests sit in existing runs,
because the sign-off takes twelve runs at most; each can also run alone
(``+test=command_crossing``, ``+test=realignment``,
``+test=snapshot_reset``).

Four-state start
----------------

The reset testbench of the own checks, with the toggles, pointers and
flags printed at its end, ran in Poppy on the repaired RTL with the resets
released in different orders (``cclk``, ``fclk`` and ``rclk`` cycles 40,
40, 8; 40, 40, 30; 200, 40, 8; 40, 300, 8; 45, 45, 9). In every run the
request and acknowledge toggles, both pointers and the dropped-flit count
were known and the four control outputs passed. A first form of the H2
fix, which let a clear wait on the step flag that also waits on the clear,
left the write pointer unknown in all of them; the writer's step now waits
on the wanted clear instead.

What was not checked
--------------------

The H2 test sets the pointers by traffic from reset and does not see them,
since the bench does not reach inside the design, so it does not prove
that they stand at 16 and 47; the assertion failed at one offset of the
window only (21.9 ns) before the repair. The four-state runs are not part
of ``make``: the own check ``reset-x`` checks the control outputs alone.
