Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by readers who had no part in it. Each reading worked concrete cases
through the plan. The table keeps every fault that was shown with a failing
case, the fix that the plan and the design now carry, and the test or run
that covers it. A second review of the plan added cases S1 to S6. S4 and S5
are weaknesses of the specified reset behaviour that release 1.0 keeps and
lists as open. Release 1.1 removes them by a functional ECO, whose plan was
reviewed once more in the same way and gave cases E1 to E4. The plan of
release 2.0, the grade with ``cclk`` at 1.2 GHz, was reviewed in the same
way and gave cases G1 to G5. G6 is a fault of the testbench that its runs
at the new clock ratio showed. The plan of release 3.0, the derivative with a
32-flit buffer, gave cases D1 to D4. D5 and D6 are faults that the
derivative's runs showed, and D4's count was corrected by its runs. The
plan of release 3.1, the spare cells, was reviewed once more and gave four
cases. They are numbered S1 to S4 in a table of their own below, apart from
the second review's S1 to S6. The plan of release 3.2, a fix of the ring
node's command rules made in metal on release 3.1, gave cases F1 to F5 in a
table of their own, and F6 is a smaller point from the same reading. F7 and
F8 are faults that the directed case of F4 found in run ``r30``. The plan
of release 4.0, the power recovery, gave cases W1 to W5 in its own table.
W6 is a fault of the plan's premise that its first measurement showed.
Cases H1 to H4 in the last table are faults of the reset handshakes and
the constraints that were found in release 4.0 after its layout. Release
4.0 is repaired and laid out again, and releases 1.0 to 3.2 keep them.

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
     - None in release 1.0, which states the loss and keeps it. Release 1.1
       sets the loss bit (``egr_side`` bit 6 on a record's first word) on
       the first record after every ``fclk`` or ``cclk`` reset, signed
       off in runs ``r12`` and ``r13``.
     - bench ``test=reset_fclk`` and ``test=reset_cclk`` (each reset alone
       at its minimum length in mid-traffic with flits waiting, trace
       checked against the specification); on the 1.1 copy the same runs
       check the loss bit on every record
   * - S5
     - After a ``cclk`` reset alone the core encodes with its reset enables
       and slot-type map, while the ring still reads back the programmed
       values and nothing sends them again.
     - medium
     - None in release 1.0, where ``STATUS.core_reset_seen`` flags the reset
       and software restores the settings. Release 1.1 sends the ring's
       settings by itself after every ``cclk`` or ``rclk`` reset, and the
       core traces nothing until it has taken them (E1 to E4), signed
       off in runs ``r12`` and ``r13``.
     - bench ``test=reset_cclk`` (map and enables programmed, ``cclk``
       reset); in 1.0 the records carry the reset settings until an apply,
       on the 1.1 copy the programmed settings return without software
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
       cause (run ``r10_repeatable_build``)
   * - E1
     - The node started its automatic apply as soon as it saw the core's
       reset flag, while the core was still in reset (at power-up with
       ``rclk_rst_n`` rising first, or a ``cclk`` reset at its minimum
       length). The core took the command without effect, the one transfer
       was spent, and tracing stopped for good. A second ``cclk`` reset just
       after the core took the apply was missed too, because the ``rclk``
       synchronizer never saw the flag fall.
     - high
     - The node is armed by its own reset and while its synchronized
       ``core_in_reset`` is 1, and starts once that copy is 0 and no
       transfer is in flight. Every ``cclk`` reset is long enough for
       ``rclk`` to see, so a swallowed transfer arms the node again.
     - bench on the 1.1 copy: ``test=reset_all`` (``cclk`` and ``rclk``
       resets with ``rclk_rst_n`` released first and last, every fall and
       rise order, a core reset 0 to 35 cycles after an apply reaches the
       node) and ``test=reset_cclk`` (a second core reset swept in 1 ns
       steps around the core's apply)
   * - E2
     - After an ``fclk`` reset the writer cleared its loss flag at beat 0
       of the next flit. A new beat 0 then abandoned that flit, and the
       record that followed showed drop mark 1 and no loss bit although
       about eleven flits were missing.
     - medium
     - The flag is written and cleared with the drop mark, on the last beat
       of an accepted flit, and the writer's reset sets it.
     - bench on the 1.1 copy: ``test=reset_fclk`` (an ``fclk`` reset
       with flits waiting, then a flit abandoned after 1, 2 or 3 beats; the
       first record has the loss bit)
   * - E3
     - Software wrote ``CONTROL`` and both map registers and then an apply.
       The automatic transfer started between the map writes with a mixed
       set, and the software's apply was ignored because the node was
       busy. The core kept the old ``SLOT_MAP1`` while the ring read back
       the new one.
     - medium
     - A software command written while the node's own apply is in flight
       is held once and started when that transfer ends, with the settings
       of that cycle. Busy stays 1 until the held command has been taken.
     - bench on the 1.1 copy: ``test=reset_rclk`` (the configuration
       sequence started at each ring edge from -3 to +10 around the node's
       apply after a core reset, and a snapshot command around the apply
       after a ring reset; records decode with the software's settings and
       the snapshot is taken)
   * - E4
     - The plan restored the settings inside the 64-cycle re-alignment
       window, but the writer restarts 7 to 10 ns after a ``cclk`` reset
       while the restore takes about 45 ns, and up to 140 ns with a
       software command in flight. About ten flits then waited at full
       rate, the backlog never drained on a busy link, and egress
       back-pressure of about 20 cycles dropped flits where release 1.0
       absorbed about 60.
     - medium
     - The reader holds until the core has taken an apply out of reset, so
       flits are refused, counted and marked meanwhile, and tracing
       restarts with an empty buffer. The interface specification restates
       the bound after each reset (section Recovery).
     - bench on the 1.1 copy: ``test=reset_cclk`` (a core reset at full
       rate with a software command in flight; the beat 0 sent at the
       18-cycle bound is traced, and the first record has the loss bit and
       a drop mark of at least the refused count)
   * - G1
     - The workload set both clocks to 1.0 ns. With only ``cclk`` at
       0.833 ns the link still brings a flit every 4 ns, so the core waits
       and counts 4.8 cycles a flit, and the testbench's check of 4.0 and
       the throughput goal both fail. Running ``fclk`` at 0.833 ns as well
       breaks the power check, which allows no clock faster than its
       constraint.
     - high
     - The grade's limits hold the link rate in core cycles (at most 4.81,
       no flit refused) and the core's own rate while a backlog drains
       (``drain_cycles_per_flit``, at most 4.0). The grade's testbench
       patch changes only the workload's ``cclk`` and its throughput check.
     - bench ``test=workload`` at 0.833 ns (4.801 and 4.000 cycles per
       flit, sign-off goals, run ``r16``), and the bad case
       ``grade_drain_slow`` (4.492, fails)
   * - G2
     - The 900 ps crossing bound exceeds the 833 ps ``cclk`` period. The
       reader in hold steps ``rd_gray`` 1,666 ps apart, so a bit late by
       900 ps meets the next step, and ``fclk`` edges at 880 and 1,879.7 ps
       see no step and then two. The one-count rule and the
       ``read_pointer_step`` assertion break, and neither sign-off nor a
       zero-delay simulation shows it.
     - high
     - The bounds are keyed on the ``cclk`` period in the functional
       constraints: 600 ps on crossings launched on ``cclk`` (below
       2 x 833 - 999.7 = 666 ps) and 750 ps on the rest (below 833 ps).
     - sign-off of run ``r16`` and its crossing slacks, the least 249.7 ps
       on a 600 ps bound
   * - G3
     - At 833 ps ``egr_ready`` has about -28 ps and the egress outputs
       +15 ps of setup, so the trace writer's window goes from
       [-49.3, +24.3] ps to an empty one. ``egr_ready`` drives the egress
       clock gates that also clock the output registers, so useful skew
       there trades one side for the other.
     - high
     - The grade keeps a writer window of at least [-20, +20] ps at SS, TT
       and FF, with release 1.1's hold edges. The egress next state is
       formed for both values of ``egr_ready``, and the flow repairs the
       interface inputs' hold to their release 1.1 edges.
     - port windows of run ``r16``: -73.4 to +29.1 ps at the trace writer
   * - G4
     - The flow repairs setup only after the clock trees, so the 1.0 netlist
       placed at +3.4 ps and signed off at +107.3 ps. A placement gate at
       833 ps would fail by about 120 ps before any fix acted, and a
       fallback to release 1.1's netlist could not hold the counter fix.
     - medium
     - The grade is judged after the post-tree repair with propagated
       clocks. The fallback synthesizes the grade's RTL at 1.0 GHz.
     - run ``r15``: release 1.1's RTL placed at -128.0 ps and reached
       +20.5 ps after the post-tree repair; run ``r16``: +9.3 ps there,
       +34.6 ps at sign-off
   * - G5
     - Useful skew sized from ``func`` (80 - 25.4 = 54.6 ps of room on
       ``cclk``) would take ``shift`` skew, where the three trees are one
       domain at 52.1 ps, to about 107 ps, and adds scan-path hold at FF.
     - medium
     - Useful skew stays inside the skew target in both modes, and its hold
       buffers count in the 8% budget. The grade uses none.
     - targets check of run ``r16``: skew at most 20.0 ps in ``func`` and
       36.4 ps in ``shift``, hold buffers 3.30% by cause
   * - G6
     - At 0.833 ns the ``reset_all`` run scheduled the ring reset's fall
       40 ``cclk`` cycles minus a lead of up to 36 ns after the core
       reset's fall, which is before the case began once 40 cycles last
       33.3 ns, and the simulator stopped. The case assumed ``cclk`` at
       1.0 ns.
     - low
     - The grade's testbench patch lets the ring reset fall first when the
       lead is longer than the core reset, and keeps the lead to the core
       reset's rise. At 1.0 ns the run is unchanged.
     - bench ``test=reset_all`` at 0.833 and 1.0 ns (run ``r16``)
   * - D1
     - Keeping release 2.0's 197.10 um width and growing the height gives a
       197.10 x 102.33 um die, 1.926:1. The targets fix a 2:1 outline with
       the south edge long, and the floorplan check faults any ratio more
       than 0.001 from 2.
     - high
     - The outline comes from the floorplan's formula on the derivative's
       netlist: 355 rows, core 196.02 x 95.85 um, die 200.34 x 100.17 um,
       53.09%. The plan's estimate was 356 rows; the formula rounds to the
       nearest row. Pin order is kept, pin places are spread by the pin
       stage.
     - floorplan check on the derivative's placed design, starting
       utilization in its targets check (run ``r21``)
   * - D2
     - Both modes' constraints apply the macro's 10% typical-view derate
       through ``get_lib_cells */fakeregfile_64x64``, and synthesis reads
       the 64x64 views by name. With only the 128-word macro loaded the query
       matches nothing and the flow stops, and a quiet query would drop the
       derate.
     - high
     - ``BUFFER_MACRO`` names the macro for the constraints, synthesis, the
       equivalence libraries, the simulation models, the flow's libraries
       and the GDS merge. No query is quiet. Releases 1.0 to 2.0 rebuild to
       their checksums.
     - sign-off timing of run ``r21``, whose effective constraints carry
       the derate on ``fakeregfile_128x64``; the rebuild of run ``r22``
   * - D3
     - Two 6-bit pointers can be 32 counts apart the shorter way. With the
       buffer empty at ``wr`` = ``rd`` = 32, a core reset and then a writer
       reset while the reader still holds clears ``wr`` to 0, and the writer
       steps 32 times at one every second cycle. Beat 0 is first accepted
       about 72 ``fclk`` cycles after both pins rise, beyond the 64 that the
       interface gave.
     - medium
     - The interface restates the bound after overlapping resets as 96
       ``fclk`` cycles from 32 steps, and its table of differences lists it.
       A reset alone keeps 64 cycles, and the reset lengths stay 40 cycles.
     - ``test=reset_all``: the case at pointers 32, 31, 33, 0, 63, 1, 16
       and 48, beat 0 sent at the bound and traced; the first beat 0 is
       accepted about 70 cycles after both pins rise
   * - D4
     - Read mid-traffic, the depth is 30 to 31 flits for the derivative and
       below its goal of 32. The bench already has its 12 runs.
     - medium
     - The figure is taken with ``egr_ready`` low from reset, then
       all-literal flits at full rate, to the first refused flit, in a
       phase added to ``test=overflow``. The plan counted 33 (17 for 16
       flits); the runs give 34 and 18, because the path from the buffer
       read to egress holds a whole flit as well. The goal of at least 32
       still fails on a 16-flit buffer.
     - goal ``bench_flits_before_refusal`` (34) in run ``r21``, and the bad
       case on release 2.0's buffer, which prints 18
   * - D5
     - The 128-word macro's M4 supply bars begin 0.048 um from its pin edge
       (0.096 um on the 64-word macro). Where an M5 track crosses the pins,
       the router lands on them by a via whose M4 enclosure breaks the
       end-of-line and spacing rules against the bars: 705 violations along
       the pin edges of the two macros whose pins a track crossed.
     - high
     - The macro pairs stand on a pitch of 27.648 um, a whole number of
       sites and of M5 tracks, so that no track crosses any macro's pins.
     - run ``r19`` (705 violations), run ``r21`` (none)
   * - D6
     - The north pins' offsets from the die's middle are fixed in um, while
       the chains' pins follow the core's width. On the wider outline six
       ring and scan pins changed places, and the frozen check's pin order
       failed.
     - medium
     - The north edge's offsets scale with the core's width, so the order is
       that of release 2.0 on any width. At release 1.0's width the scale is
       1 and the pins do not move.
     - frozen check (ports and pin order) of run ``r21``

Spare cells (release 3.1)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The spare flops are scan flops on no chain. The targets check fails
       on any unchained scan flop, so the spares alone would fail it and
       release 3.1 could not be signed off. The same check counts every cell
       in the SLVT and hold-buffer shares and reads one fixed database.
     - medium
     - The own checks find spares by name, leave them out of the unchained
       count and of the shares' denominators, state each share with and
       without them, and read the database as a setting. A scan flop that
       is not a spare and is on no chain still fails.
     - the targets check of release 3.1 with its bad case (two flops of
       chain 5 trade their scan inputs), run ``r26``
   * - S2
     - The reader's pointer update has +13.3 ps of setup at SS and the
       writer's window +28.5 ps. A regular-threshold NAND2 at SS takes
       about 34 ps, so a fix that adds a gate there fails setup, and a metal
       fix cannot change the threshold later.
     - medium
     - The plan lists each control unit's worst setup at SS. The clusters
       beside the reader's pointers and the egress control also hold LVT
       NAND2 and NOR2 of twice the drive, so a fix there replaces gates
       rather than adds them.
     - the spare report's mix by cluster and threshold and each unit's worst
       setup, run ``r26``
   * - S3
     - Routing tie nets on a routed database lets the router move
       neighbours and clock trunks. The frozen ``clock_tree`` item compares
       cells, places and sinks, not wires, and the worst tree buffer input
       has 0.5 ps of slew margin, so a moved trunk could fail the clock-slew
       check while the frozen check passes.
     - medium
     - The tie nets are routed on M2 and M3 in a scratch session that holds
       every other net as special wiring, and spliced into the placed DEF.
       The frozen table keeps M4 to M7 and their vias, and goals allow no
       moved, resized or removed cell but fill and no more rerouted nets
       than tie nets.
     - the frozen check and the clock slews at every tree pin of release
       3.1, run ``r26``
   * - S4
     - Synthesizing a change and copying whole cones, as the 1.1 ECO did
       (185 gates, 11 flops), needs many cell types that no spare has. A
       point is within 20 um of only one to three clusters, so a change to
       the reader's Gray step needs about 15 XOR2 where one to three are in
       reach.
     - high
     - A fix is a minimal netlist edit that reuses release 3.1's gates and
       takes spares only for the difference, proved by ``equiv`` against
       the patched RTL. The mix beside each control unit follows that
       unit's functions, with more XOR2 and XNOR2 beside the Gray pointers.
     - the spare report's mix and reach per unit, run ``r26``; the
       metal-only fix that follows release 3.1

Metal-only fix (release 3.2)
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - An ``rclk`` reset falls during a transfer, and a snapshot command
       written during the leftover is held. With the held command started
       first, as release 3.1 orders them, the node is still armed when its
       transfer ends. The own apply then starts in a cycle in which busy
       reads 0, and for up to 10 ``rclk`` cycles after it busy is 1 and
       every snapshot register reads 0, so software that polls busy and
       then reads the counters gets zeros.
     - high
     - The node's own apply starts first and the held command last, so
       busy falls once. The same order holds after a ``cclk`` reset that
       meets a held command. A ring node assertion requires that, with the
       core out of reset, the own apply does not start in the cycle after a
       held command's transfer has ended.
     - bench ``test=leftover_command``, which polls ``STATUS`` every
       ``rclk`` cycle, and the ring node's assertions in every run of the
       3.2 copy (runs ``r30`` and ``r32``)
   * - F2
     - The new ``ID`` changes the logic into ``ring_out_data[1:0]``, which
       also carries bits 0, 1, 32 and 33 of the counter snapshots. That
       path ends the snapshot crossing, bounded at 600 ps with 202.5 ps of
       slack in release 3.1, the ring node's worst setup. Regular-threshold
       spares up to 20 um away, in series, take part of the margin, and the
       plan did not list the crossing among the paths to check.
     - medium
     - The ``ID`` term joins the read data on the side of the read mux that
       the counter bits do not pass, where the netlist allows it. The slack
       of ``ring_out_data[1:0]`` against 600 ps at SS is recorded before and
       after the fix.
     - the crossing-slack check and the sign-off's max-delay report on
       release 3.2 (run ``r32``)
   * - F3
     - The edit reuses existing nets (reset, offset decode, read strobe,
       start). The ECO route removes a changed net's wires and routes it
       again, and signals use M2 to M7, so a reused net with a segment on M5
       to M7 loses it there and the frozen ``layers`` item fails.
     - medium
     - Each candidate net's segments on M5 to M7 are listed from release
       3.1's DEF, and only nets with none are tapped. The changed nets are
       routed with M4 as the top layer and every other net held, and the
       stage fails rather than use a higher layer.
     - the frozen check of ``ftc_deep_metal`` with V4 and M5 to M7 in
       ``layers``, and the ECO report's layers per changed net (runs
       ``r31`` and ``r32``)
   * - F4
     - An ``rclk`` reset that starts with no transfer in flight leaves no
       leftover. The own apply starts in the first cycle after the reset
       and busy reads 1 from the next, so a write then meets the own apply,
       which release 3.1 already holds. A case that only writes while busy
       reads 1 passes on release 3.1 and shows nothing.
     - medium
     - The directed case starts the reset in each cycle of a software
       transfer and of an own apply, alone and overlapping a ``cclk``
       reset, with lengths that stop the toggle chase in each phase. It
       requires busy to read 1 in the first cycle after the reset before it
       writes, and must fail on release 3.1's RTL.
     - bench ``test=leftover_command`` on the 3.2 copy, and its failure on
       release 3.1's RTL (run ``r30``). After F7 no leftover remains after
       an ``rclk`` reset alone, so the case requires the node's apply there
       and makes its leftovers with a ``cclk`` reset that overlaps the end
       of the ``rclk`` reset
   * - F5
     - The plan's bad case swapped two pins of the edit to show the
       equivalence check failing. That tests a check of the sign-off
       command, which the project does not do, and a swap of like pins
       (the inputs of a NAND2 or XOR2) changes nothing, so the case could
       pass.
     - low
     - None. The bad case is dropped, and the sign-off's ``equiv`` and
       ``rtl`` checks, the directed case and the mutants of the 3.2 copy
       cover the edit.
     - the sign-off of ``ftc_deep_metal`` (run ``r32``)
   * - F6
     - The plan put the patches in a ``metal/`` folder of their own, while
       every ECO's RTL and testbench changes belong in ``eco/`` as patches.
     - low
     - The patches are ``eco/metal/rtl.patch`` and ``eco/metal/tb.patch``,
       applied by make to a copy of release 3.0's patched sources.
     - the lock and design checks of the 3.2 copy (run ``r30``)
   * - F7
     - During an ``rclk`` reset the node's request toggle follows the
       acknowledge, so the two chase each other. When the reset ends with
       an answer of the chase still in the synchronizer, the node takes it
       for its own apply's, the core never takes the apply, and a command
       written next starts at once. Release 3.1 has the same fault.
     - high
     - In reset the toggle holds, cleared only while the core is in reset,
       so a transfer in flight ends with its own answer and no chase
       starts.
     - bench ``test=reset_rclk`` (the directed case alone), run ``r30``
   * - F8
     - In the first 3.2 RTL a held command could start in the cycle in
       which the synchronized core reset had risen and the node was not yet
       armed, so it went into the core's reset and busy fell three times.
     - medium
     - A held command also waits while the core is in reset.
     - bench ``test=reset_rclk`` (the directed case with a ``cclk`` reset),
       run ``r30``

Power recovery (release 4.0)
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The core pipeline's tree is gated when the buffer is empty. The
       reader moves its pointer when it starts a flit, so with one flit
       waiting the pointers show the buffer empty while beats 1 to 3 and
       all four groups are still in the pipeline. The last flit of a burst
       never leaves, and at link rate its last word leaves about 18 cycles
       after its first read, past the 15-cycle latency bound.
     - high
     - A gate nearer the pipeline's root may open only while the read
       stage, every stage's valid flag from the parser to the egress FIFO
       and the buffer are all empty, and never gates the synchronizers,
       reset logic, counters or command transfer. Release 4.0 builds no
       such gate: at 91% of link rate the pipeline is never empty while
       traffic runs, so its measured gain is near zero (run ``r35``).
     - the locked testbench on the 4.0 copy with its latency assertion and
       deadlock check (run ``r36``), and on both netlists in the sign-off
       (runs ``r38`` and ``r41``)
   * - W2
     - The estimate set the gated macros' clock energy against their whole
       47.9 mW and left out their leakage (1.03 mW) and data and address
       pins (about 2 mW), so the block would take about 75.4 mW before
       any standard-cell saving.
     - high
     - The estimate keeps leakage and pin energy and says that the goal
       needs the standard-cell target as well.
     - the power record of releases 3.2 and 4.0 (runs ``r35`` and
       ``r41``); W6 changes the estimate again
   * - W3
     - Holding each lane's field at the five banks that do not use it
       takes 1,536 AND2 gates (134 um2) or a register copy a bank
       (467 um2), while release 3.0's 53.09% leaves about 77 um2 below
       53.5%.
     - medium
     - That candidate is dropped, and logic added for power is paid for
       within the band.
     - the targets check's starting utilization on the 4.0 layout, 53.18%
       (run ``r41``)
   * - W4
     - The sign-off draws mutants with assertions removed, so an assertion
       of the gates' intent catches none, and a mutant that holds a macro
       gate open gives extra edges that no port shows.
     - medium
     - Each macro gate's enable is the net on the macro's own ``ren_in``
       or ``wen_in``, with no logic of its own, so a fault there also
       changes the macro's accesses. The draw runs on the 4.0 RTL before
       the layout.
     - the mutants of the 4.0 copy, 27 of 30 and 18 of 20 with no survivor
       in the gating (run ``r36``), and in the sign-off (run ``r41``). The
       draw of the repaired copy (run ``r54``) leaves mutant 13, which holds
       macro 0's read enable at 1, and its proofs show that no port sees
       the extra reads
   * - W5
     - Release 4.0 builds new trees, so each domain's mean register arrival
       moves. A ring neighbour balanced to release 3.2, whose window starts
       at -10.4 ps, fails hold if the ``rclk`` mean rises by more than
       10.4 ps while 4.0 is called a drop-in.
     - medium
     - The integration notes give each domain's mean arrival at SS, TT and
       FF for both releases, and say that the chip balances to release
       4.0's figures.
     - the clock arrival report and port windows of release 4.0 (run
       ``r41``), in the integration notes
   * - W6
     - The plan took the workload to carry 1,202 flits, so that a macro is
       read in 44% of the ``cclk`` cycles and written in 52% of the
       ``fclk`` cycles. The run carries 2,097 flits: each macro is written
       in 91% of the ``fclk`` cycles and read 8,387 times in 11,048
       ``cclk`` cycles. Gating the macro clocks to their accesses saves
       7.4 mW, not 22.8 mW, and the block stays near 90 mW, so the goal of
       75.0 mW would need the standard cells at about 14.5 mW.
     - high
     - None within the plan. The gates are built, the standard cells get
       the changes that the measurement ranks, and the power goal and the
       standard-cell target stay listed with their best figures after
       three attempts.
     - the power split of release 3.2 (run ``r35``) and the three attempts
       on release 4.0 (runs ``r38`` to ``r40``)

Reset handshake repairs (release 4.0)
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The request toggle is at 1. ``rclk_rst_n`` is low for 8 cycles and
       ``cclk_rst_n`` falls 8.5 ns after the first ``rclk`` edge after its
       rise. The core enters reset while it still sees the node's reset
       flag and clears its acknowledge, and the node, which never saw the
       core in reset during its own reset, starts its apply at the fourth
       edge by moving the toggle from 1 to 0. The apply ends at its start
       in the node's view, busy reads 0 at the fifth edge, and a snapshot
       written there reaches the core in reset and is lost, with
       ``DROP_LO`` at 0 although flits were refused.
     - high
     - The node's reset alone clears both ends. The node clears its toggle
       from the cycle after it raises its reset flag, and the core holds
       its acknowledge at 0 and takes nothing while it sees the flag. At
       every other time the acknowledge follows the request, in reset too.
       No transfer is left over after an ``rclk`` reset, and the toggles
       are known after a four-state start.
     - the bench's sweep of the ``cclk`` fall from -20 to +16 ns around the
       first edge with the toggle at 0 and 1, and the F4 cases changed to
       expect no leftover, both failing on the RTL before the fix (run
       ``r45``), and the sign-off of release 4.0 (run ``r54``)
   * - H2
     - The buffer is full with the read pointer at 16 and the write pointer
       at 47. ``fclk_rst_n`` is low for 40 cycles and ``cclk_rst_n`` falls
       21.1 ns after it rises. The reader, in reset, clears its pointer on a
       stale view of the writer's hold and steps it in the next ``cclk``
       cycle, so the writer's copy goes from 16 to 1 and the assertion
       ``read_pointer_step`` fails. The writer can clear and step in
       successive cycles in the same way.
     - high
     - A clear counts as a pointer change at both ends: neither a clear nor
       a step follows a change in the next cycle.
     - the bench's re-alignment sweep of the ``cclk`` fall from 20.5 to
       23.3 ns after the ``fclk`` rise, which fails the assertion before
       the fix (run ``r45``)
   * - H3
     - A snapshot has been taken and no command is in flight when
       ``cclk_rst_n`` falls. The core's reset clears the four snapshot
       registers while the node reads them without a synchronizer, and the
       node sees the reset only 2 to 3 ``rclk`` cycles later. A read in the
       cycle in which the cleared bits arrive mixes old bits and zeros in
       silicon, while ``STATUS.core_in_reset`` still reads 0.
     - medium
     - The core's reset leaves the snapshot registers unchanged, and the
       node reads 0 from the cycle in which it sees the core in reset until
       the next snapshot.
     - the bench's reads around a ``cclk`` fall at 20 phases against
       ``rclk``, failing before the fix (run ``r45``)
   * - H4
     - ``u_counters.settings_wanted`` takes ``u_ring.cmd_apply`` but is no
       end of the held command and settings crossing. The timer times the
       path as a synchronous one between unrelated periods, against 501 ps
       with clock latencies and with a hold check, and the crossing report
       leaves it out.
     - low
     - Release 4.0's functional constraints add it to that crossing, so it
       is bounded at 750 ps without latencies and has no hold check.
     - the crossing report of release 4.0 (run ``r54``)
