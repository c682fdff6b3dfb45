r58: the window of release 4.0's first-step rule, and the dropped-flit counter at overlapping resets
=====================================================================================================

Two statements of the interface specification were wrong or in conflict,
and only the specification changed. No RTL, testbench, layout or sign-off
changed, and no flow or sign-off ran.

First-step rule
---------------

The rule of section Release 4.0, Re-alignment, said that a front-end reset
while the reader still holds after a core reset leaves the write pointer
cleared until the writer's reset ends. That holds only when the writer's
clear reaches the reader before the reader's hold ends. The writer clears
only while it sees the reader's hold, and in its reset it otherwise steps
toward the read pointer. The reader ends its hold once the core has taken
its apply and its copy of the write pointer equals its own. When the core
takes its apply before the clear arrives, the hold ends, the writer steps
back to the read pointer inside its reset, and a beat 0 on edge 2n + 5 is
accepted.

We counted the stages in the RTL of the release (``ftc_ingress``,
``ftc_reader``, ``ftc_counters``, ``ftc_ring_node``, ``ftc_reset_sync``,
``ftc_sync``). Counted from the fall of ``fclk_rst_n``, the clear is in the
reader's copy of the write pointer after at most 7 ``fclk`` and 5 ``cclk``
cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - the writer enters reset (three-stage synchronizer and phase)
     - 3 ``fclk`` cycles
   * - the writer raises its hold
     - 1 ``fclk`` cycle
   * - the reader sees the hold (two stages and phase) and raises its halted
       flag
     - 3 ``cclk`` cycles
   * - the writer sees the flag (two stages and phase) and clears its pointer
     - 3 ``fclk`` cycles
   * - the reader sees the clear (two stages and phase)
     - 2 ``cclk`` cycles

That is 11.17 ns with ``fclk`` 300 ppm slow and ``cclk`` at 833 ps. Counted
from the rise of ``cclk_rst_n``, without a software apply, the core takes
its apply after more than 2 ``rclk`` and 5 ``cclk`` cycles (24.17 ns): the
core's reset flag falls after more than 3 ``cclk`` cycles, the node starts
its apply at the third ``rclk`` edge after that, and the core's request
synchronizer and the take add more than 2 ``cclk`` cycles. So the
clear arrives in time when ``fclk_rst_n`` falls at most 2 ``rclk`` less
7 ``fclk`` cycles (13.0 ns) after ``cclk_rst_n`` rises. The specification
now gives 12 ``fclk`` cycles, which leaves about 1 ns for the synchronizers'
first stages.

A software apply can reach the core while the node's own apply still waits
for ``STATUS.core_in_reset`` to read 0, up to 3 ``rclk`` cycles after the
core has left reset, and then ends the reader's hold as early as 6.7 ns
after the rise in the simulation below. The rule therefore also needs no apply command from the fall of
``cclk_rst_n`` until 8 ``rclk`` cycles after its rise, the bound within
which the core takes the automatic apply.

The edge 2n + 5 was counted again and stands. After its last step at edge
2n + 3 the writer drops its hold at edge 2n + 4, but the reader sees the
last step two ``cclk`` edges later and ends its hold one edge after that,
and the writer's copy of that hold falls at edge 2n + 6 at the earliest.

Dropped-flit counter at overlapping resets
------------------------------------------

The ``fclk_rst_n`` row of section Resets says that flits refused while the
writer re-aligns may or may not count in the dropped-flit counter, and the
``cclk_rst_n`` row that flits refused before the core's apply count when
their beat 0 comes more than 8 cycles after ``cclk_rst_n`` rises. The
counter ignores every change of the Gray count while it sees the writer's
hold and for three cycles after (``ftc_counters``, ``drop_ignored``), so a
flit refused while the writer holds is never counted, also under a core
reset, and one refused after the writer's hold while the reader still holds
can be. The sentence after the table now says that such a flit may or may
not count whatever ``cclk`` reset overlaps.

Scratch simulation
------------------

A copy of release 4.0's testbench, outside the repository, gained one
directed test on the RTL of commit ``6f3a896``. Each round moves both
pointers by traffic to n = 1 to 32 counts from 0, resets the core for 40 to
48 cycles at a random ``rclk`` phase, lets ``fclk_rst_n`` fall a random time
after ``cclk_rst_n`` rises, holds it low for 40 to 639 cycles, sends one
beat 0 during the writer's steps and one on edge 2n + 5, and then a flit at
the recovery bound. Probes in the copy read when the reader's copy of the
write pointer showed the clear, when the core took its apply, whether the
pointer was 0 when the writer left reset, each refused beat 0 with the
writer's hold, and each count of the dropped-flit counter. The bench's own
checks passed in all 24 runs (``cclk`` 833 ps, ``fclk`` 999.7 and
1000.3 ps, 300 rounds each).

.. list-table::
   :header-rows: 1

   * - Set
     - Fall after the rise
     - Rounds
     - Beat 0 on edge 2n + 5 accepted
     - Writer not cleared
   * - no software command
     - 0 to 11.99 ns
     - 3,600
     - 0
     - 0
   * - no software command
     - 12 to 14 ns
     - 434
     - 0
     - 0
   * - no software command
     - 14 to 16 ns
     - 456
     - 5
     - 5
   * - no software command
     - 16 to 20 ns
     - 910
     - 179
     - 179
   * - apply written at the rise
     - 0 to 11.99 ns
     - 1,800
     - 1,307
     - 1,307

Without a software command the clear arrived at most 10.65 ns after the
fall (bound 11.17 ns) and the core took its apply at least 25.00 ns after
the rise (bound 24.17 ns). The smallest margin between the two in the first
set was 3.33 ns. The earliest fall with an accepted beat was 15.51 ns after
the rise. In every round an accepted beat came with a writer that left
reset uncleared, and the reverse. With the apply written at the rise the
core took it 6.72 ns after the rise at the earliest, and beats were
accepted with falls down to 0.002 ns.

Of 5,229 beats 0 refused while the writer held, none was the last refusal
before a count of the dropped-flit counter. Of the 5,709 refused after the
writer's hold, 2,254 were followed by a count within 12 ns.

Not run: the sweep does not reach the worst case of the stage count, whose
phases random rounds seldom meet, so the 12-cycle bound rests on the count.
``rclk`` ran at exactly 10 ns and ``cclk`` at 833 ps only, and the software
apply was written only at the rise. The bench copy is not kept, and the
locked testbench is unchanged: its case lets ``fclk_rst_n`` fall about 1 ns
after the rise.
