Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by readers who had no part in it. Each reading worked concrete cases
through the plan. The table keeps every fault that was shown with a failing
case, the fix that the plan and the design now carry, and the test or run
that covers it. A second review of the plan added cases S1 to S6. S4 and S5
are weaknesses of the specified reset behaviour that release 1.0 keeps and
lists as open; a functional change after that release is to remove them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The macro read is registered inside the macro, and with an ungated
       read clock one stalled cycle mid-flit lets it read ahead. The parser
       then sees beats 0, 2, 2, 3 and packs a wrong flit without an error.
     - high
     - The macros' read clock pins sit behind the read stage's clock gate,
       so a stall holds ``rdata_out``. The macro model holds its output
       without a read edge.
     - bench ``test=backpressure`` (stalls at each beat phase and pipeline
       position, records decoded back to flits)
   * - R2
     - A 135-byte record's 7-byte tail word is due in the same cycle as the
       next flit's first 68 bytes. A one-word accumulator merges them or
       loses a word.
     - high
     - Three-word accumulator, each record starts a word, one word out per
       cycle.
     - bench ``test=backpressure`` (all-hit flits then all-miss flits back
       to back), the packer's overflow assertion and the 15-cycle latency
       assertion
   * - R3
     - A drop happens only with a full buffer, so a Gray drop count read on
       ``cclk`` marks a record about 16 flits before the gap.
     - high
     - The writer puts the count of flits dropped since the last accepted
       flit into FEC byte 255 of the next accepted flit, and the parser
       moves it to that record's status.
     - bench ``test=overflow`` (drop mark on the first record after each
       gap and no other)
   * - R4
     - A settings change clears the banks between a group's compare and its
       resolve. The first slot of the new flit hits a cleared entry, or the
       old flit's last writes survive only in the encoder.
     - high
     - The clear is applied at the edge that ends the old flit's last
       resolve and overrides its writes. The first group of the new flit is
       marked cleared, and its resolve takes every array hit and every match
       against the previous group as a miss.
     - bench ``test=ring`` (changes during back-to-back traffic, first slots
       after each change carry fields stored before it)
   * - R5
     - An ``fclk`` reset cleared the Gray write pointer from 01010 to 00000
       in one step. ``cclk`` sampled 01000, re-read a sent flit and spliced
       two flits. A ``cclk`` reset gave a false full the same way.
     - high
     - A pointer moves at most one count per cycle, in reset too, and is
       never cleared. The other side stops while one side holds, and the side
       in hold steps its pointer toward the other's.
     - bench ``test=reset_fclk``, ``test=reset_cclk``, ``test=reset_all``
       (every cycle offset of a pointer crossing), RTL assertions on both
       synchronized pointers
   * - R6
     - A synchronous reset needs clock edges, and a closed gate gives none.
       With ``egr_ready`` low, ``egr_valid`` stayed 1 through a ``cclk``
       reset, and a dictionary entry behind a closed gate kept a valid field.
     - high
     - Every clock gate's enable includes its domain's synchronized reset,
       and the dictionary entries' gates also take the bank clear.
     - bench ``test=reset_cclk`` (``egr_ready`` low through the reset, first
       slot after it carries a field stored before it)
   * - R7
     - With a clock gate's test enable held at 1 by case analysis, the
       flow's shift-mode hold repair saw no gated register, while an ``rclk``
       to ``cclk`` path missed hold by about 150 ps at FF in sign-off.
     - high
     - The flow repairs hold from one SDC with ``scan_en`` and
       ``scan_mode`` free and all four clocks. The three trees are built to
       one insertion target with balanced ``sclk`` legs.
     - whole sign-off in ``shift`` at every corner, insertion and skew
       script in both modes, hold-buffer report by cause
   * - R8
     - ``set_max_delay -datapath_only`` is not an option of the timer, so
       the functional SDC would not load. One ``cclk`` period was also above
       the ``fclk`` period.
     - high
     - ``set_max_delay -ignore_clock_latency 900`` on each crossing with
       ``set_false_path -hold`` on the same pairs, each with its reason.
     - ``signoff run --early`` in CI, in both modes
   * - S1
     - In ``shift`` the sign-off SDC held ``scan_en``, and so every clock
       gate's test enable, at 1. The timer then passes no edge through the
       gates, so the scan hold paths of every gated register were never
       reported.
     - high
     - The shift SDC keeps the constant off the clock gates' test-enable
       pins and applies it at the scan flops' scan-enable pins, and a flow
       check fails if any register clock pin has no ``sclk`` in shift.
     - whole sign-off in ``shift``, the flow's shift clock check
   * - S2
     - With the stall taken from ``egr_ready`` alone, a trace writer that
       raises ready only after it sees valid never sees valid. The buffer
       fills and every later flit is dropped.
     - high
     - The core stalls only when the four-word egress FIFO cannot take
       another word, so ``egr_valid`` rises whatever ``egr_ready`` does.
     - bench ``test=backpressure`` (receiver that waits for valid)
   * - S3
     - An ``fclk`` reset during back-pressure with a flit half-read let the
       writer step its pointer back onto that flit. The reader then moved
       past the writer and traced stale flits, or new beats overwrote the
       open flit.
     - high
     - The read pointer counts flits that the reader has started, and the
       writer accepts a flit only while fewer than 15 wait, so an open flit is
       never in the writer's reach.
     - bench ``test=reset_fclk`` (reset with a flit half-read under
       back-pressure)
   * - S4
     - Flits waiting in the buffer are discarded by an ``fclk`` reset alone
       or a ``cclk`` reset alone, and no record marks them. The next record's
       drop mark counts only flits refused at ingress, so the trace reads as
       contiguous although flits are missing.
     - medium
     - None in release 1.0. The interface specification states the loss,
       and the behaviour is kept. Open weakness, to be fixed by a status
       bit for an unknown count of lost flits after that release.
     - bench ``test=reset_fclk`` and ``test=reset_cclk`` (each reset alone
       at its minimum length in mid-traffic with flits waiting, trace
       checked against the specification)
   * - S5
     - After a ``cclk`` reset alone the core encodes with its reset enables
       and slot-type map, while the ring still reads back the programmed
       values and nothing sends them again.
     - medium
     - None in release 1.0. ``STATUS.core_reset_seen`` flags the reset, and
       the interface specification gives the software's restore sequence
       (clear the bit, send an apply command). Open weakness, to be fixed by
       the same later change.
     - bench ``test=reset_cclk`` (map and enables programmed, ``cclk`` reset,
       ``core_reset_seen`` set, records with the reset settings, an apply
       command restores the programmed ones)
   * - S6
     - The port budgets count from the block's mean register clock arrival,
       so they hold only while the chip's tree keeps each neighbour's
       registers close to the block's. The ingress hold buffers had no line
       in the hold budget.
     - medium
     - The integration notes give, for each interface, the window of the
       neighbour's clock arrival inside which every budget holds at SS, TT
       and FF, and what the chip's tree must keep. The hold-buffer report
       counts the buffers of each port interface.
     - ``make port-windows`` after the sign-off run, hold-buffer report by
       cause (``runs/r10_repeatable_build.rst``)
