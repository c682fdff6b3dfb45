r30: release 3.2 testbench and its directed leftover case
==========================================================

The testbench patch of release 3.2 (``eco/metal/tb.patch``) gave the model
the new command rules and ``ID``, and added the directed case of design
review F4 to the ``reset_rclk`` run (also alone as
``+test=leftover_command``). Its first form, against the RTL of ``6c92ab5``,
started an ``rclk`` reset in each of the two cycles of a software transfer
and of the node's own apply, with lengths of 8, 9 and 10 ``rclk`` cycles
that stopped the toggle chase in each of its three phases, alone and with a
``cclk`` reset that fell 5 ns before to 34 ns after the ``rclk`` reset's
rise. It read ``STATUS`` at the fourth edge after the reset, wrote a command
at the fifth and polled ``STATUS`` every edge for 40 edges.

Faults found
------------

The case failed on the 3.2 RTL of ``6c92ab5``, for two causes.

- In one phase of the chase the node took an answer of the chase, still in
  the synchronizer when the reset ended, for its own apply's. The core never
  took the apply, and the command written one edge later started at once
  and carried the old ``CONTROL`` value. Release 3.1 has the same fault.
  ::

      BENCH FAIL [F4 own apply settings] at 32307.072 ns ... record of flit 6457:
      slot 1 (format code 1) has tag 20, which map db6db6dac688 enable 0d cannot give

- A held command started in the cycle in which the synchronized core reset
  had risen and the node was not yet armed, so it went into the core's
  reset and busy fell three times (``1 W C 0 1 0 1 1 0``). This was new in
  the first 3.2 RTL.

Fixes, in ``41c6f27``: in reset the request toggle now holds (cleared only
while the core is in reset) instead of following the acknowledge, so a
transfer in flight at the reset ends with its own answer and no chase
starts; and a held command also waits while the core is in reset. After an
``rclk`` reset alone no transfer is left over, and the node's apply starts
at the first edge after the reset. A leftover now arises only when a
``cclk`` reset overlaps the end of the ``rclk`` reset (interface
specification, section Commands and status).

Directed case after the fix
---------------------------

The case runs 48 times: two transfer kinds, two start cycles, lengths of 8,
9 and 10 ``rclk`` cycles, alone (12) and with a ``cclk`` reset (36).

- Alone, busy must read 0 at the first edge after the reset, the write must
  be held behind the node's apply, busy must fall exactly once, and the
  command must be carried out (a snapshot reads the counts, an apply's
  ``CONTROL`` value reaches the records).
- With a ``cclk`` reset, a step first sets the request toggle to 1, and the
  ``cclk`` reset falls 5, 9 or 13 ns after ``rclk_rst_n`` rises, so the
  core clears its answer while the node leaves its reset before it sees the
  core reset. Busy must read 1 at the first edge (a leftover), the write
  must be held, and busy must fall once after the command is carried out.
- A case that did not make the situation it tests fails as ``F4 setup``.

Results on the 3.2 copy (``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` of ``ftc_deep_metal``, run in a copy of the checkout at
``7feea3f``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - PASS, 12 runs; 4.801 cycles per flit, drain 4.000, 34 flits before
       the first refusal
   * - coverage
     - PASS, lines 99.73% (731 of 733), branches 99.25% (265 of 267)
   * - mutants
     - PASS, 90% of all (27 of 30 caught, 2 proved equivalent), 90% of
       control (18 of 20, 1 proved equivalent)

Survivors 13, 23, 27, 92 and 104 are those of release 3.0, whose proofs
(``r23``, ``r27``) cover modules that the 3.2 patch does not change; the
proofs were not run again. Mutant 6 (``u_ring.ring_in_reset`` inverted),
which survived in releases 1.1 to 3.1, is now caught, in ``reset_rclk``, but
only by the ``F4 setup`` check: with the mutant the core does not see the
ring in reset, its acknowledge follows the toggle and no leftover forms.
The specification leaves both outcomes free, so this is not a functional
kill, and mutant 6 stays listed.

Release 3.1's RTL
-----------------

``make metal-cases`` builds release 3.1's RTL under the 3.2 testbench and
passes only when the leftover cases fail there. They do:

::

    BENCH FAIL [F4 own apply busy] at 1957.550 ns (F4 ring reset in cycle 0 of the
    software transfer, 8 cycles, apply written behind it): STATUS.busy read 1 at
    1508.635 ns, the first edge after a ring reset alone of 8 cycles, so a transfer
    was left over where the node's apply must start; busy then fell 1 times after
    the command written at 1518.635 ns (... 1 W 1 1 1 1 0 0 ...)

Release 3.1 ignored that write. It was an apply, and the node's own apply
carried the same ``CONTROL`` value, so the lost command itself went unseen
here; the leftover check reported first. The failure of the first case
form on release 3.1 was ``F4 leftover busy`` (busy fell twice after a
snapshot written behind a leftover).

Not checked
-----------

The ``F4 leftover`` messages were not seen to fail on a bad input after the
rework; release 3.1 stops at the first case alone. The bench sees only that
busy reads 0 at the first edge after an ``rclk`` reset alone; that the
node's apply starts there follows from the specification.
