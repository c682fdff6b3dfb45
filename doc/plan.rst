Azogues-FTC plan
================

Azogues-FTC compresses the CXL flit trace of one link direction. Flits arrive
as 512-bit beats on ``fclk``, wait in a 16-flit buffer of eight two-clock
SRAM macros, and are parsed, matched against six small dictionaries and
packed into byte-aligned 512-bit trace words on ``cclk``. It is one flat
ASAP7 block at 1.0 GHz with about 50,000 cells and eight
``fakeregfile_64x64`` macros. What is seen at the ports and in the registers
is specified in the interface specification (Azogues-FTC interface). This
document is the implementation plan: units, pipeline, clocks, resets,
crossings, floorplan, clock trees and scan, with the main sizes and margins.

Names
-----

The level and top module are ``ftc``. The modes are ``func`` (main) and
``shift``. The clocks are ``cclk``, ``fclk``, ``rclk`` and ``sclk``, and the
SDC clock of each has the port's name. The resets are ``cclk_rst_n``,
``fclk_rst_n`` and ``rclk_rst_n``. The RTL parameter ``ENTRIES`` is the
number of entries per dictionary bank.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``ftc``
     -
     - top: clock muxes, reset synchronizers, units
   * - ``ftc_ingress``
     - ``fclk``
     - capture register at the pins, framing, write pointer, whole-flit
       drop, drop mark, dropped-flit Gray count, writer side of the buffer
       handshake
   * - ``ftc_buffer``
     - both
     - eight ``ftc_buffer_ram``, one 64-bit lane each (macro ``k`` holds
       beat bytes ``8k`` to ``8k+7``)
   * - ``ftc_buffer_ram``
     - both
     - wrapper of one ``fakeregfile_64x64``
   * - ``ftc_reader``
     - ``cclk``
     - pointer and flag synchronizers, read of whole flits, read stage
       clock gate (which also clocks the macros' read side), beat register
   * - ``ftc_slot_parser``
     - ``cclk``
     - realignment, slot type decode, header and drop mark to side-band,
       flit-boundary switch of the settings
   * - ``ftc_dictionary``
     - ``cclk``
     - six ``ftc_dict_bank`` and ``ftc_conflict``, compare and resolve
       stages
   * - ``ftc_dict_bank``
     - ``cclk``
     - ``ENTRIES`` fields with valid bits, replacement pointer, one clock
       gate per entry, array compare for four lanes
   * - ``ftc_conflict``
     - ``cclk``
     - lane-against-lane and lane-against-previous-group matches,
       forwarding, update pick (two per bank), tags
   * - ``ftc_packer``
     - ``cclk``
     - slot encodings, compaction, three-word accumulator, side-band
   * - ``ftc_egress``
     - ``cclk``
     - four-word output FIFO, handshake, the core's advance signal
   * - ``ftc_counters``
     - ``cclk``
     - four 48-bit counters, core side of the ring crossing, snapshot,
       pending settings
   * - ``ftc_ring_node``
     - ``rclk``
     - ring protocol, registers, ring side of the crossing
   * - ``ftc_clock_gate``
     -
     - wrapper of the ASAP7 integrated clock gate, test enable on
       ``scan_en``
   * - ``ftc_clock_mux``
     -
     - functional clock or ``sclk`` by ``scan_mode``
   * - ``ftc_sync``
     -
     - two-flop synchronizer
   * - ``ftc_reset_sync``
     -
     - reset synchronizer, active-high synchronous reset out

Every flop is reset synchronously, since no ASAP7 scan flop has an
asynchronous reset, and only control state is reset. Data registers are not.

Core pipeline
-------------

Every core stage is clocked through its own clock gate. The enable of each is
``advance``, a registered signal from ``ftc_egress``, or the core reset, so a
stall holds every stage and a stalled stage writes nothing twice. The
macros' read clock pins sit behind the read stage's gate (design review R1).
``advance`` is 1 while the egress FIFO will have room for one more word a
cycle later, so a low ``egr_ready`` stalls the core only once the FIFO is
full (second review, case 2).

A flit is read when all four of its beats are in the buffer. Group ``g`` of
a flit moves one stage per advancing cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - ``g``
     - read address of beat ``g`` to the macros
   * - ``g+1``
     - beat ``g`` on the macro outputs
   * - ``g+2``
     - realign group ``g`` from beats ``g`` and ``g+1``, decode types,
       register the lanes
   * - ``g+3``
     - compare the lanes against the bank entries, each other and group
       ``g-1``
   * - ``g+4``
     - resolve hits, pick at most two updates per bank, write entries and
       pointers
   * - ``g+5`` and on
     - compaction, accumulator, egress FIFO, one word per cycle

The resolve stage closes in one cycle because the next group's resolve needs
its pointers and entries. The next group was compared against the array
before this group's writes, so resolve corrects its array hits by
forwarding: an array hit on an entry that group ``g-1`` or an earlier lane
overwrote is no hit unless the new field matches.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Lane vectors are flat, lane ``i`` in bits ``64i+63:64i`` (fields) or
``3i+2:3i`` (types).

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
   * - reader, parser
     - ``beat_valid``, ``beat_index[1:0]``, ``beat_data[511:0]``
   * - parser, dictionary
     - ``grp_valid``, ``grp_index[1:0]``, ``grp_cleared``,
       ``grp_header[15:0]``, ``grp_drop[7:0]`` (valid with group 3),
       ``lane_valid[3:0]``, ``lane_type[11:0]``, ``lane_field[255:0]``,
       ``lane_other[255:0]``
   * - dictionary, packer
     - ``pk_valid``, ``pk_index[1:0]``, ``pk_cleared``, ``pk_header[15:0]``,
       ``pk_drop[7:0]``, ``pk_lane_valid[3:0]``, ``pk_tag[31:0]``,
       ``pk_field[255:0]``, ``pk_other[255:0]``
   * - dictionary, counters
     - ``cnt_valid``, ``cnt_hits[2:0]``, ``cnt_literals[2:0]``,
       ``cnt_conflicts[2:0]``
   * - packer, egress
     - ``word_valid``, ``word_data[511:0]``, ``word_side[31:0]``
   * - egress, every core stage
     - ``advance``
   * - counters, parser
     - ``cfg_pending``, ``cfg_enable[5:0]``, ``cfg_map[47:0]``; back
       ``cfg_taken``

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - SDC period
     - Domain
   * - ``cclk``
     - 1000 ps
     - read side of the buffer, parser, dictionary, packer, egress, counters
   * - ``fclk``
     - 999.7 ps
     - ingress, write side of the buffer
   * - ``rclk``
     - 10 ns
     - ring node
   * - ``sclk``
     - 10 ns
     - every tree in ``shift``

Each tree starts at its own ``ftc_clock_mux``, which selects ``sclk`` when
``scan_mode`` is 1. In ``func`` both ``scan_mode`` and ``scan_en`` are 0, and
only the three functional clocks are defined. In ``shift`` both are 1 and
only ``sclk`` is defined.

Buffer handshake and resets
---------------------------

The write pointer ``wr`` and the read pointer ``rd`` are 5-bit counts of
flits, crossed in Gray code. ``rd`` counts flits that the reader has
started, so a flit being read is already behind ``rd``. The writer accepts a
flit only while ``wr - rd`` is below 15, which keeps the slot of a flit being
read out of the writer's reach.

Each side has two flags, crossed by synchronizers:

- ``hold``: the side is in reset or has not yet re-aligned after one.
- ``halted``: the side has seen the other side's ``hold`` and starts no flit.
  The writer abandons a flit that it is writing, uncounted. The reader is
  halted even with a flit half-read, because that flit is already behind
  ``rd``.

Rules, for the writer (the reader's are the same with the roles swapped):

1. A side starts no flit while its own ``hold`` or the other's synchronized
   ``hold`` is 1. The writer then refuses arriving flits and counts them in
   the drop mark.
2. A side in reset raises ``hold`` once the other side's synchronized
   ``halted`` has fallen, or after 8 cycles of reset. A stale ``halted`` from
   the previous reset is then never taken for an answer to this one, and a
   four-state start still resolves.
3. A side in ``hold`` steps its pointer by one count toward the other
   side's synchronized pointer, the shorter way round, at most every second
   cycle and only while the other side is ``halted``. At 300 ppm the other
   clock can be faster, and a step every cycle could then move the
   synchronized copy by two counts between samples. The reader does not
   step while the writer holds, so the writer leads when both do.
4. A side leaves ``hold`` when its reset has ended, the other side is
   ``halted`` and the two pointers are equal.
5. A side in reset sets its pointer to zero (the writer also its dropped-flit
   count) only while the other side both holds and is halted. Neither side
   compares pointers then, and the side that leaves ``hold`` last aligns its
   pointer to the other's by steps, so a reset of both sides gives known
   pointers in a four-state simulation. The counters ignore dropped-flit
   count changes while the writer holds and for 3 cycles after, so this
   clear never counts.

Apart from rule 5, no pointer moves by more than one count per cycle, in
reset or not (design review R5). A writer reset with a flit open in the
reader leaves that flit behind ``rd``, so it is traced in full and never
overwritten (second review, case 3).

Reset lengths
~~~~~~~~~~~~~

A reset must be long enough for the three-stage synchronizer to pass it and
for one cycle of reset to clear every register behind it, 4 cycles of its
own clock. The buffer's re-alignment does not need the pin: a side holds
after its reset ends until the steps are done, so a shorter pulse is still
safe. We set the minimum lengths of the interface with a margin over that.

- ``fclk_rst_n`` and ``cclk_rst_n``: 40 cycles, 10 times the 4 that the
  synchronizer and the clear need. It also covers the handshake of a reset
  alone (2 synchronizer stages each way for ``hold`` and ``halted``, 1 cycle
  to answer, 16 steps at one every second cycle with 3 cycles of pointer
  latency, about 42 cycles) in most cases, so the front end is back soon
  after the pin.
- ``rclk_rst_n``: 8 cycles, 4 for the synchronizer and the clear, and 4 for
  the toggle handshake with the core (2 synchronizer stages and 1 cycle to
  answer).

When both resets overlap, both sides step and hand over, which takes
longer than a reset alone. The interface gives 64 ``fclk`` cycles after both
pins rise, and the testbench's reset runs send a beat 0 at that point and
check that it is traced.

Reset recovery in release 1.1
-----------------------------

Release 1.1 adds the loss bit and the automatic apply (interface
specification, sections Word packing and Automatic apply) as a patch on the
release 1.0 RTL, brought into the routed 1.0 database by an ECO. It adds 11
flops and no clock gate or synchronizer. One new flop ends a crossing:
``u_counters.settings_wanted`` is cleared when the core takes an apply, so
it samples the ring's held ``cmd_apply`` like the settings do. Release 4.0's
constraints bound it with the held command and settings (section
Crossings). Releases 1.1 to 3.2 keep their constraints, in which the timer
takes it as a path between two unrelated periods. Every new flop is reset
synchronously by its own domain and sits behind an existing clock gate.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Gate
     - Logic
   * - ``u_ingress.loss``
     - ``fclk``
     - ``u_control_gate``
     - set by reset and while ``writer_hold`` or the synchronized
       ``reader_hold`` is 1; cleared on the last beat of an accepted flit
   * - ``u_counters.settings_wanted``
     - ``cclk``
     - ``command_gate``
     - set by reset; cleared when the core takes an apply out of reset
   * - ``u_packer.compact_loss``
     - ``cclk``
     - ``compact_data_gate``
     - the loss flag of group 0's flit
   * - ``u_packer.accumulator_slot[0..2].loss``
     - ``cclk``
     - slot gates
     - moves with the slot's record start flag
   * - ``u_ring.armed``
     - ``rclk``
     - ``u_status_gate``
     - set by reset and while the synchronized ``core_in_reset`` is 1;
       cleared when the node starts its own apply
   * - ``u_ring.own_transfer``
     - ``rclk``
     - ``u_command_gate``
     - the transfer in flight is the node's own apply
   * - ``u_ring.held``, ``held_apply``, ``held_snapshot``
     - ``rclk``
     - ``u_status_gate``
     - the software command held behind the node's own apply

The existing registers that change are ``u_reader.reader_hold``, which
also stays up while ``settings_wanted`` is 1, the ring's ``cmd_apply``,
``cmd_snapshot`` and ``snapshot_taken``, which take the held or automatic
command, ``ring_out_data[0]`` (``STATUS.busy``, which now includes a held
command), and bit 518 of the four egress entries, where ``egr_side`` bit 6
becomes the cleared mark or the loss flag. The enables of the ring's
command and status gates and the write data of macro 7 bit 48 change too.
``eco/endpoints.txt`` lists these endpoints for the ECO.

The ring node starts at most one transfer a cycle, in this order: a held
command, once no transfer is in flight; the node's own apply, once it is
armed, the core is seen out of reset, nothing is in flight and nothing is
held; a software write, once the node is not busy and its own apply does
not start. A software write that meets the node's own apply, in flight or
starting, is held if nothing is held yet.

The loss flag is written on the last beat, byte 254 bit 0, into macro 7
bit 48, beside the drop mark in byte 255 (review E2). Counted in core
cycles from the flit's first buffer read:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Flag in
     - Beside it
   * - 4
     - macro 7 output bit 48
     -
   * - 5
     - ``u_parser.held_data[496]``
     - group 0 at the packer's input
   * - 6
     - ``u_packer.compact_loss``
     - group 0 in the compact stage
   * - 7
     - accumulator slot ``loss``
     - group 0's data and record start flag
   * - 8
     - ``egr_side`` bit 6
     - the record's first word at egress

The flag enters the accumulator on the same edge as group 0, so no first
word can leave before it. Every stage from the read clock to the
accumulator advances on ``advance``, so a stall keeps beat 3 and group 0
together, and an assertion checks that alignment in every cycle. The hop
from ``held_data[496]``, north of the macros, to ``compact_loss`` in the
packer is one gate long but crosses the block, so the ECO repairs its
setup if it must.

The recovery bound after a ``cclk`` reset (interface specification,
section Recovery) sums the synchronizer depths. Each two-stage synchronizer
takes 2 edges, or 3 when its first stage resolves late:

- the core leaves reset at the 3rd (4th) ``cclk`` edge after the pin rises,
  and its reset flag falls one edge later;
- the node sees the flag fall 2 (3) ``rclk`` edges later and starts its
  apply at the next ``rclk`` edge;
- ``settings_wanted`` falls at the 3rd (4th) ``cclk`` edge after the
  toggle, and ``reader_hold`` one edge later;
- the writer sees the hold end 2 (3) ``fclk`` edges later, and a beat 0
  sampled at or after that edge is accepted.

With every stage late this is about 53 ns, against the bound of 8 ``rclk``
cycles. A snapshot command that software starts as late as possible delays
the node's apply by up to 3 (4) ``rclk`` cycles, about 83 ns, which the
bound of 18 ``rclk`` cycles covers. After an ``rclk`` reset alone the node
starts its apply at the 4th (5th) ``rclk`` edge and the core takes it 3 (4)
``cclk`` edges later. An ``fclk`` reset keeps the 1.0 path and its bound of
64 ``fclk`` cycles.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Scheme
   * - ``fclk``
     - ``cclk``
     - write pointer (Gray), ``hold``, ``halted``
     - synchronizer
   * - ``cclk``
     - ``fclk``
     - read pointer (Gray), ``hold``, ``halted``
     - synchronizer
   * - ``fclk``
     - ``cclk``
     - dropped-flit count (Gray)
     - synchronizer
   * - ``fclk``
     - ``cclk``
     - beat data, inside the macros
     - qualified by the write pointer
   * - ``rclk``
     - ``cclk``
     - request toggle, ring reset flag
     - synchronizer
   * - ``rclk``
     - ``cclk``
     - held command and settings, and from release 4.0 on the end of the
       wait for settings (``u_counters.settings_wanted``)
     - qualified by the request toggle
   * - ``cclk``
     - ``rclk``
     - acknowledge toggle, core reset flag
     - synchronizer
   * - ``cclk``
     - ``rclk``
     - counter snapshot, held
     - qualified by the acknowledge toggle, and in release 4.0 by the core
       reset flag as well
   * - each reset pin
     - its domain
     - reset
     - reset synchronizer

A toggle is a one-bit Gray count and follows the pointer rule: a side in
reset sets its toggle to its synchronized copy of the other side's toggle,
which ends a request without acting on it. Only while the other side is in
reset too (its reset flag, synchronized) does it set the toggle to 0. The
dropped-flit Gray count is held through an ``fclk`` reset and set to zero
only while the core holds as well.

The request and acknowledge toggles carry the ring's commands. The ring node
holds the command and the settings stable from the request toggle's change
until the acknowledge returns. The core side copies them when it sees the
request toggle change, takes a snapshot if asked, keeps the settings as
pending, and returns the acknowledge. The parser takes pending settings at
the next flit boundary and marks that flit's first group ``cleared``. In the
resolve stage the ``cleared`` group's compare results count as misses, and
the edge that ends the cycle in which that group is in the compare stage
clears every valid bit and pointer in place of the writes of the group in
resolve (design review R4).

Every crossing has ``set_max_delay -ignore_clock_latency`` of 900 ps from the
launching registers to the first synchronizer stage or the held register,
below both periods, and ``set_false_path -hold`` on the same pairs (design
review R8).

Floorplan
---------

The outline follows the data flow along the south edge, from the ingress
pins in the west to the egress pins in the east. Its size was derived from
the netlist as below and is fixed since RTL freeze.

- The core holds the standard cells at their scan-flop area and the eight
  macros at 53% utilization. At ENTRIES 5 that is (7,738 + 1,873) / 0.53 =
  18,134 um2.
- The core is 2:1 with the south edge long, its height on the 0.27 um row
  grid, with 2.16 um between core and die: a core of 192.78 x 94.23 um and
  a die of 197.10 x 98.55 um (52.9% utilization).
- The 1,062 south pins are on M5. The ingress bus takes the west part, byte
  0 of ``ing_data`` westmost and ``ing_valid`` and ``ing_first`` at its west
  end. The egress bus takes the east part in the same order, with
  ``egr_valid``, ``egr_ready`` and ``egr_side`` at its west end. ``fclk``
  sits at the south-west end and ``cclk`` between the buses. The ring, test,
  reset and other clock pins are on the north edge. The pin order file is
  written by the pin stage.
- The eight macros stand in one row 8.64 um above the south edge, above the
  ingress pins, macro ``k`` over ingress bytes ``8k`` to ``8k+7``. They are
  placed in MY and R0 pairs whose pin edges face a shared channel. Each
  macro has 78 switching inputs (the write mask is tied), and the channel is
  sized for five hold buffers on each at half density, 10.81 um between pin
  edges. The pairs stand back to back with a small gap that the router can
  clear, 27.59 um apart. A band of 5.4 um under the row holds the capture
  register of the ingress bus.
- The supply uses M1 and M2 rails, M5 and M6 straps at 5.4 um and M7 straps,
  which are the block's supply pins. M5 straps cross each macro's M4 supply
  bars. Signals route on M2 to M7, clocks on M4 to M7.

RTL freeze
----------

The RTL is frozen at commit ``31d1449``, whose last change clears the ring
word's write and done bits in reset. From then on the outline is fixed at a
core of 192.78 x 94.23 um and a die of 197.10 x 98.55 um (19,424 um2), and
the floorplan stage only reports the size that the netlist would give. A
later change to the function is made as an ECO on the frozen design.

Clock trees
-----------

Each functional tree starts at its root mux and reaches the registers, the
clock gates and the macro clock pins. The macros' write clocks belong to the
``fclk`` tree and their read clocks to the ``cclk`` tree behind the reader's
gate, and both stay within the register tree's spread. The three trees are
built with a 50 ps skew bound, and the shorter ones are padded at the root to
the longest one's mean insertion. The ``sclk`` legs from the port to the three
muxes are balanced by hand. In ``shift`` all three trees then run on ``sclk``
within the skew budget, which keeps the hold fixes between trees few (design
review R7).

The targets at SS are 350 ps of insertion and 80 ps of skew within a domain.
Hold is repaired at FF from the flow SDC, which leaves ``scan_en`` and
``scan_mode`` free, with a named list of hold buffer cells. The budget for
hold buffers is 8% of the standard-cell area.

Speed grade at 1.2 GHz
----------------------

Release 2.0 runs ``cclk`` at 833 ps and keeps release 1.1's function, ports,
outline, pins, macros and power grid. Its RTL is release 1.1's with the
patch ``grade_1200/rtl.patch``, and it is built by the whole flow, not as an
ECO. The stage scripts are those of release 1.0. The functional constraints
read the ``cclk`` period from ``CCLK_PERIOD`` (1000 ps when it is unset), and
release 1.0 and 1.1 rebuild to their checksums with them.

Clocking
~~~~~~~~

``fclk`` stays at 999.7 ps and ``rclk`` and ``sclk`` at 10 ns. The trees,
their roots and the ``sclk`` legs are built as for release 1.0. A ``cclk``
path loses 166.7 ps of its setup slack against release 1.1, while ``fclk``,
``rclk`` and ``sclk`` paths and every hold check keep their budgets. The
port budgets stay in picoseconds.

Crossing bounds
~~~~~~~~~~~~~~~

A Gray pointer or toggle may move by one count between two samples of the
receiving clock. The bound on a crossing must therefore stay below the
shortest time between two steps of its source as the receiving clock sees
them (design review G2).

.. list-table::
   :header-rows: 1

   * - Launched on
     - Fastest step seen by the receiver
     - Bound at 1.0 GHz
     - Bound at 1.2 GHz
   * - ``cclk``
     - two ``cclk`` steps while one ``fclk`` period passes,
       2 x 833 - 999.7 = 666 ps
     - 900 ps
     - 600 ps
   * - ``fclk``, ``rclk``
     - one ``cclk`` period, 833 ps
     - 900 ps
     - 750 ps

A reset pin takes the bound of its own clock. The bounds stand in the
functional constraints, keyed on the ``cclk`` period, and a period without
bounds stops the read.

Long paths
~~~~~~~~~~

We timed the release 1.1 layout at 833 ps before any change
(run ``r15_grade_release_1_1_rtl``). The paths below failed, and
logic depth was their cause. The patch shortens them without moving any
value at the ports by a cycle, and without new registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.1 layout at 833 ps
     - Fix
     - Grade
   * - counter carry into the snapshot and the high part
       (``count_carry`` to ``snap_drop``)
     - -59.8 ps, 21 gates
     - 8-bit low part, 40-bit high part incremented byte by byte from the
       registered carry
     - +41.3 ps
   * - type decode behind the settings select (``held_index`` to
       ``lane_type``)
     - -47.9 ps
     - types decoded with the active and the pending settings, ``take``
       only selects
     - +70.7 ps
   * - word thresholds behind the lane popcount and adder
       (``pk_lane_valid`` to ``compact_words``)
     - -44.8 ps
     - thresholds compared with the fill for each one-hot count of valid
       lanes and misses
     - over +80 ps
   * - ``egr_ready`` to the egress clock gates
     - -27.9 ps
     - next state and gate enables formed for both values of
       ``egr_ready``
     - +34.6 ps

The shallower families (the dictionary's resolve paths into ``pk_tag`` at
-35.7 ps, ``pk_tag`` into the packer's data at -22.7 ps) were left to
synthesis at 833 ps and the flow's repair, and end at +64.7 ps and over
+80 ps. Synthesis at 833 ps gives 50,353 cells and a starting utilization
of 52.96%, inside the 52.5 to 53.5% band, so the fallback to synthesis at
1.0 GHz was not needed. The post-tree repair reached +9.3 ps with
propagated clocks, and sign-off reads +34.6 ps after routing
(run ``r16_grade_signoff``).

Trace writer budget
~~~~~~~~~~~~~~~~~~~

``egr_ready`` arrives 450 ps after the writer's clock edge and goes through
the FIFO's next state to the four entry gates and the control gate. The
entry gates hang near the root of the ``cclk`` tree, so they take their
clock well before the registers' mean, and a gate needs about 44 ps of
setup at SS. In release 1.1 this path had +137.7 ps at 1000 ps, about
-29 ps at 833 ps. With the next state formed for both values of
``egr_ready`` the port reaches the gates through five cells, where the first
layout at 833 ps had seven. The egress outputs leave registers behind the
same gates with 450 ps of output delay.

The grade keeps a writer window of at least [-20, +20] ps at SS, TT and FF,
with release 1.1's hold edges of 49.3 ps on ``egr_ready`` and 24.3 ps on the
outputs (design review G3). No useful skew is used, because it would move
the gates' clock and trade ``egr_ready`` against the outputs. Hold repair
works to one 10 ps margin, so in the flow's constraints, and only at
1.2 GHz, ``egr_ready`` takes -15 ps of minimum input delay instead of 30 ps.
The ring inputs (-6 instead of 0 ps) and the ingress bus (24 instead of
30 ps) are treated the same way to keep their edges no narrower than
release 1.1's. Sign-off keeps the budgets.

.. list-table::
   :header-rows: 1

   * - Edge
     - Release 1.1
     - Grade
   * - ``egr_ready`` setup, SS
     - 137.7 ps
     - 30.5 ps
   * - ``egr_ready`` hold, FF
     - 49.3 ps
     - 73.4 ps
   * - egress outputs setup, SS
     - 183.7 ps
     - 92.0 ps
   * - egress outputs hold, FF
     - 24.3 ps
     - 29.1 ps
   * - trace writer window
     - -49.3 to +24.3 ps
     - -73.4 to +29.1 ps

Derivative with a 32-flit buffer
--------------------------------

Release 3.0 is release 2.0 with the ingress buffer doubled to 32 flits, so
that the trace writer can stall for about 128 ns at link rate before a flit
is refused. Its RTL is release 2.0's with the patch ``deep/rtl.patch``, and
it is built by the whole flow with ``cclk`` at 833 ps, in an outline of its
own. The stage scripts and constraints are those of the other releases. What
differs is given to them as settings, and with the settings unset releases
1.0, 1.1 and 2.0 rebuild to their checksums.

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 3.0
     - Other releases
     - Read by
   * - ``BUFFER_MACRO``
     - ``fakeregfile_128x64``
     - ``fakeregfile_64x64``
     - the macro derate in both modes' constraints, synthesis, the
       equivalence libraries, the simulation models, the flow's libraries
       and the GDS merge
   * - ``CORE_SIZE``
     - 196.02 x 95.85 um
     - 192.78 x 94.23 um
     - the floorplan
   * - ``TREE_BUFFER_DISTANCE``
     - 60 um
     - left to the tree builder
     - the clock tree stage
   * - ``MACRO_PAIR_GRID``
     - 0.432 um
     - one site, 0.054 um
     - the macro row

No query is made quiet for the macro, so a derate that matched nothing
would stop the flow, and the sign-off timer's effective constraints apply the
10% derate to the 128-word macro in both modes (design review D2).

Buffer
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 3.0
   * - macro
     - 64 words of 64 bits, 8.36 x 28.0 um
     - 128 words of 64 bits, 8.36 x 33.6 um
   * - beat address
     - 6 bits
     - 7 bits
   * - flit pointers ``wr`` and ``rd`` (Gray across the crossing)
     - 5 bits
     - 6 bits
   * - the writer accepts a flit while ``wr - rd`` is below
     - 15
     - 31
   * - a side in ``hold`` steps down or up while the distance is at most
     - 16
     - 32

The handshake's rules are unchanged. Seven flops are added: one bit on each
Gray pointer, two on each pointer's synchronizer and one on the read
address. The dropped-flit count, the drop mark, the loss bit, the counters
and the register map are those of release 2.0. A side that re-aligns now
takes up to 32 steps, so the interface restates the recovery after
overlapping resets from them (design review D3).

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline comes from the floorplan's formula on the derivative's own
netlist (design review D1). Synthesis at 833 ps gives 50,014 cells, 7,728.0
um2 at scan-flop area, and the macros take 8 x 8.36 x 33.6 = 2,247.2 um2:

- core area (7,728.0 + 2,247.2) / 0.53 = 18,821.0 um2;
- the core height H solves 2H^2 + 2 x 2.16 x H = 18,821.0, H = 95.93 um,
  which the formula puts on the nearest row, 355 rows of 0.27 um, 95.85 um;
- core 196.02 x 95.85 um, die 200.34 x 100.17 um (20,068 um2, 2:1),
  starting utilization 53.09%.

The plan's estimate of 356 rows rounded the height up and counted 15 um2
more cells, and gives 52.80%. The formula of release 1.0 rounds to the
nearest row, which is also nearer 53%.

- Pins keep release 2.0's edges and order, and the pin stage spreads them
  over the longer edges by its rules. The ingress bytes stay under their
  macros and the egress bus runs from the macro row's east end to the die's
  east edge. The offsets of the north pins scale with the core's width, so
  the chains' pins and the ring's keep their order.
- The macro row stays 8.64 um above the south edge, in the same MY and R0
  pairs. Each macro has 80 switching inputs, and the channel keeps its
  minimum of 10.81 um between pin edges. The 128-word macro's M4 supply bars
  begin 0.048 um from its pin edge, where the 64-word macro's begin at
  0.096 um, and the router reached a pin through an M5 track that crosses it
  with an M4 landing that broke the end-of-line rules against those bars
  (run ``r19``, 705 violations at the pin edges of the two macros whose pins
  an M5 track crossed). The pairs now stand on a pitch of 27.648 um, a whole
  number of sites and of M5 tracks, so every macro's pins lie between two
  tracks, as the first pair's always did.
- The core is 1.62 um taller while each macro is 5.6 um taller, so the
  region above the row loses about 4 um of height.
- The power grid keeps its layers and pitches. The macro grid's M5 straps at
  2.7 um cross each macro's M4 supply bars, which come at 0.768 um, over the
  full 33.6 um.

Clock trees of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.0 one buffer drove eleven others along a 90 um trunk, and their
inputs read up to 63.5 ps of slew at SS, over the 60 ps that the clock pins
must meet. The derivative holds every pin of the trees (buffers, gates, root
muxes and clock pins) to 60 ps at SS, TT and FF in both modes, and the
clock-slew check fails where one is over. The tree builder puts a repeater
on its trunks every 60 um. On release 2.0's placement, by the placement
estimate, spacings of 40, 50, 60, 70 and 80 um gave a worst buffer input of
56.7, 61.0, 58.6, 61.0 and 62.0 ps against 67.3 ps without, and 60 um cost
about 15 ps of insertion.

The routed derivative reads 59.5 ps at its worst tree buffer input and
38.9 ps at its worst clock pin at SS (run ``r21``). The repeaters spread each
tree's arrivals, so the ``shift`` skew rose from 36.4 to 50.3 ps and the
scan-path hold buffers from 115.7 to 158.4 um2, inside the 80 ps and 8%
targets.

The sign-off of the derivative (run ``r21``) reads +13.3 ps of setup at SS,
on the read pointer's update through the 6-bit Gray decode, the distance
compare and the increment (17 gates), and +7.2 ps of hold at FF. The trace
writer's window is -72.4 to +28.5 ps, and the ring's early edge is 10.4 ps.


Spare cells after release 3.0
-----------------------------

Release 3.0 carries no spare cells, so any fix to it needs new base layers.
Release 3.1 adds clusters of spare gates and flops to release 3.0's routed
database, so that a later fix can be made in metal alone. Its RTL,
synthesized netlist, function, ports, pin order, outline, the place and
master of every 3.0 cell, the clock trees and the wiring on M4 to M7 are
release 3.0's. The configuration ``ftc_deep_spares`` includes release 3.0's
limits unchanged.

Names
~~~~~

Spares are named ``spare_CLUSTER_N``, their tie cells ``spare_tie_CLUSTER_N``
and the tie nets ``spare_tie_net_CLUSTER_N``. Grid clusters are named
``gCR`` by column and row, and a unit's cluster by the unit (``reader``, or
``reader_1`` for a second one). Every check and a later fix find spares by
these names.

Mix
~~~

A cluster is complete when it holds the base set: two NAND2, two NOR2, two
inverters, one AOI21, one OAI21, one XOR2, one XNOR2, one buffer and two
``SDFHx1`` flops, the block's scan type, so that a new register can also be
stitched into a chain in metal. The gates are the narrowest regular-threshold
cells that the flow may use (drive x1, and XOR2 and XNOR2 at x2, which are
narrower than x1 and have no M2 shapes).

Beside each control unit stands a cluster of the base set, two more flops
and four gates shared out over the functions of that unit's own logic. The
mix stage counts the cells in the fan-in of the unit's registers in the
synthesized netlist, back to the nearest register, macro or port, and gives
the four gates to the most frequent functions (buffers, inverters, ties and
clock gates aside). A unit cluster so holds at least 16 gates and 4 flops, and each
grid cluster within 20 um adds 12 gates and 2 flops, for a fix of about 20
gates and 4 flops (spare review S4).

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gates in the fan-in
     - Extra gates
   * - Command transfer
     - 129
     - 159
     - 3 AO32, 1 OA33
   * - Ring node
     - 113
     - 310
     - AO32, OA332, AO221, AO332
   * - Counters and snapshot
     - 421
     - 526
     - NOR2, NAND2, OA211, OR2
   * - Writer's pointers
     - 57
     - 145
     - AO32, XNOR2, AND2, XOR2, and 2 XOR2, 2 XNOR2
   * - Reader's pointers
     - 46
     - 82
     - AO32, XOR2, NOR2, NAND2, and 2 XOR2, 2 XNOR2, 2 NAND2 and 2 NOR2 in LVT at x2
   * - Egress control
     - 6
     - 19
     - AND2, AND3, AO21, AO32, and 2 NAND2 and 2 NOR2 in LVT at x2

The units' registers are named by pattern in the flow's spare settings. The
writer and the reader count their whole unit but the beat data, and the
egress control its FIFO's fill flags and the advance flag, not the words.
The Gray pointers get two more XOR2 and two more XNOR2 each, because a
change to a Gray step needs several of them at once.

Threshold
~~~~~~~~~

Spares are of the block's regular threshold, except the LVT NAND2 and NOR2
of twice the drive beside the reader's pointers and the egress control. A
metal fix cannot change an implant later, and those units have the least
setup margin at SS (spare review S2). A regular-threshold NAND2 at SS takes about
34 ps, so a fix on such a path must replace gates with faster ones rather
than add gates.

Worst setup at SS in ``func`` of each control unit's flops on release 3.0
(sign-off parasitics of run ``r21``, own check ``unit-slacks``), for paths
that end at the unit (in) and that start there (out):

.. list-table::
   :header-rows: 1

   * - Unit
     - In
     - Out
     - Worst path
     - Cells
   * - Command transfer
     - +179.8 ps
     - +150.6 ps
     - ``u_parser.held_index`` to ``u_counters.cfg_pending``
     - 8
   * - Ring node
     - +202.5 ps
     - +5,700.9 ps
     - ``u_counters.snap_drop`` to ``u_ring.ring_out_data`` (crossing bound)
     - 6
   * - Counters and snapshot
     - +93.4 ps
     - +93.4 ps
     - ``u_counters.drop_sync.stage2`` to ``u_counters.drop_delta``
     - 12
   * - Writer's pointers
     - +155.9 ps
     - +155.9 ps
     - ``u_ingress.wr_gray`` to ``u_ingress.room`` (``fclk``)
     - 21
   * - Reader's pointers
     - +13.3 ps
     - +13.3 ps
     - ``u_reader.rd_gray[5]`` to ``u_reader.rd_gray[0]``
     - 17
   * - Egress control
     - +56.6 ps
     - +107.1 ps
     - ``egr_ready`` to ``u_egress.filled``, and ``u_egress.filled`` to ``egr_valid``
     - 5, 2

A fix on the reader's pointer update can add no gate: +13.3 ps is less than
one NAND2, so it must replace a gate by an LVT one of twice the drive or
take a gate out. The egress control's input path from ``egr_ready`` has
+56.6 ps, room for about one gate, and the trace writer's window at the
egress pins is only +28.5 ps wide on its late side, so a fix there should
also replace rather than add. The other units have 90 ps or more, about
three gates.

Places
~~~~~~

Grid points stand at the centres of an 8 by 4 grid over the core, a pitch of
24.50 by 23.96 um. The eight points over a macro or its keep-out are dropped:
the channels between the macro pairs are 10.8 um wide and full of hold
buffers, and the writer's and the reader's clusters serve that region. The
unit clusters stand at the median of their registers' origins.

Spares go only where fill stood, with every cell of release 3.0 in place. A
spare's place must leave each of its inputs an M2 track that no routed wire
covers, and its own M2 shapes (the flop has four) must clear every routed M2
shape, because the tie routes reach the pins on M2 and nothing else may move.
Each spare stays within 5 um (Manhattan, cell origin to the cluster's point)
of its point. Where a cluster does not fit there, the point moves outward in
steps of one row height to the nearest place where the whole cluster fits,
and the cluster table gives the old and the new point.

Reach: every register of the six units must have a complete cluster within
20 um (Manhattan, cell origin to the cluster's point). Where the grid and
the unit's own cluster leave a register out of reach, the unit gets one more
cluster of the base set at the median of those registers. The ring node, the
counters and the reader needed one each.

Ties
~~~~

Every spare input is tied low by a ``TIELOx1`` of its own cluster, which
keeps every gate quiet and holds each flop's clock, data, scan enable and
scan input at 0. A tie drives at most 32 inputs, so a base cluster has one
tie and a unit cluster two. Outputs stay unconnected. No spare is on a scan
chain or a clock tree.

The router moves neighbouring wires and clock trunks even on a routed
database (spare review S3). The tie nets are therefore routed in a scratch
session in which every other net is held as special wiring, shape for
shape, on M2 and M3 with the pins reached on M1, and their routes are
spliced into the placed DEF. Every other net keeps the text of release
3.0's DEF.

Size
~~~~

The layout holds 33 clusters: 24 grid clusters, six unit clusters and one
more each for the ring node, the counters and the reader, whose farthest
registers the others left out of reach. Eleven clusters moved from their
points, by 0.8 to 6.8 um, because a flop found no room with clear M2 within
5 um. There are 481 spares and 39 ties:

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - ``SDFHx1``
     - 78
   * - NAND2 (4 of them LVT ``NAND2x2``)
     - 72
   * - NOR2 (4 of them LVT ``NOR2x2``)
     - 72
   * - INV
     - 66
   * - XOR2, XNOR2
     - 39, 38
   * - BUF
     - 33
   * - AOI21, OAI21
     - 33, 33
   * - AO32, AND2 and others from the units' functions
     - 17
   * - ``TIELOx1``
     - 39

They take 70.5 um2 with their ties, 0.82% of the 8,584 um2 of standard
cells, under the 1% ceiling. The spare report gives the count by type,
threshold and cluster, the area, the leakage and the farthest register of
each unit from a complete cluster, and fails where a rule is broken.

Use by a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~

A fix on release 3.1 starts as an RTL patch, applied by make to a copy and
synthesized as the reference for equivalence. The layout change is a
minimal edit of release 3.1's netlist: it reuses the existing gates, takes
spares only for the difference, by function and near the logic that it
changes, and ``equiv`` proves the edited netlist against the patched RTL's
synthesis. The tie pins that a spare gives up are disconnected, and only the
changed nets are routed. The fix's frozen table against release 3.1 keeps
``base_layers``, the same cells in the same places, fill included. A spare
flop joins a leaf of its clock tree in metal, and the fix's sign-off shows
the change in skew and slew at that leaf.

Metal-only fix after release 3.1
--------------------------------

Release 3.2 changes the ring node in metal alone on release 3.1's routed
database. A command written behind a transfer left over from an ``rclk``
reset is held instead of ignored, an owed apply starts before a held
command, and ``ID`` reads 0x46544302 (interface specification, section
Release 3.2). The base layers, every cell with its master and place, fill
included, and the ports, pin order, LEF, outline, clock trees and chains are
release 3.1's. The configuration ``ftc_deep_metal`` includes release 3.0's
limits unchanged.

Changed cone
~~~~~~~~~~~~

The RTL patch ``eco/metal/rtl.patch`` changes only the ring node. Besides
the rules above, it holds the request toggle through a ring reset instead of
letting it follow the acknowledge, because the directed case of run ``r30``
showed that an answer of that chase could end the node's own apply unseen
by the core, in release 3.1 as well. Its copy is synthesized with release
3.0's settings, and that netlist is the reference of ``equiv``. Its ring
node was compared with release 3.0's netlist register by register, with
biased random values on the register outputs and ports of each cone, in a
scratch session that the project does not keep. Ten of the node's 186
register and clock-gate inputs differ:

- the data inputs of ``armed``, ``held``, ``own_transfer``, ``cmd_apply``,
  ``cmd_snapshot`` and ``snapshot_taken``, which all follow the two start
  terms,
- the data input of ``cmd_toggle``, whose reset value changes,
- the enable of the command clock gate,
- the data inputs of ``ring_out_data[0]`` and ``ring_out_data[1]``, the two
  bits of ``ID`` byte 0 that change.

In release 3.1's netlist the own start is the inverse of one OR4 (``_059453_``)
of reset or core in reset, a transfer in flight, held, and not armed, and
the held start term (before the reset term) is one AND2 (``_059455_``) of
held and no transfer in flight. Every other cone reads these two nets. So
the new start terms need the OR4 to lose its held input and the AND2 to
take held, not armed and no core reset, and the cones follow. Only
``own_transfer`` needs more, because it now loads 1 in reset. The toggle's
AO32 takes the synchronized acknowledge in reset, and takes the toggle
instead.

Edit list
~~~~~~~~~

The edit is the committed list ``eco/metal/edits.tsv`` of 19 pin
connections (instance, pin, old net, new net). It takes four spares of the
ring node's cluster, one input moves to a tie net, one to another net, and
four nets are new:

.. list-table::
   :header-rows: 1

   * - Change
     - Spare or pin
     - Logic
   * - own start without held
     - ``_059453_/C`` to ``spare_tie_net_ring_0``
     - the OR4 sees 0 in place of held
   * - held start waits while armed or the core is in reset
     - ``spare_ring_11`` (AO32, its B inputs left tied low, so an AND3) of
       held, ``armed``'s inverted output and the synchronized core reset's
       inverted output, into ``_059455_/A``
     - held, not armed and no core reset, in place of held
   * - the toggle holds in reset
     - ``_073311_/A2`` from the synchronized acknowledge to the toggle
     - the toggle's reset value
   * - ``own_transfer`` loads 1 in reset
     - ``spare_ring_12`` (NAND2) of the inverted reset and the OR4's
       output, into the flop's D
     - reset or own start
   * - ``ID`` bit 0 reads 0
     - ``spare_ring_17`` (INV) of the ``ID`` decode, into ``_059584_/A3``
     - the read term of bit 0 is blocked at offset 0
   * - ``ID`` bit 1 reads 1
     - ``spare_ring_9`` (AOI21) of core in reset and the ``STATUS`` decode,
       and the ``ID`` decode, into ``_059591_/E``
     - bit 1's read term also clears at offset 0

Each spare is of the regular threshold, and the ring node's cluster stands
beside the command logic, so no spare is more than 12 um from the logic
that it joins (the ECO report gives each). The
cluster is no longer complete afterwards. The spare report gives the reach
both over the clusters as built and over the spares left.

Bit 0 could have lost its term where the decode's inverted net enters the
read data's AND5, but that net runs on M5 and M6 to the other ``ID`` bits,
so bit 0 takes the decode through a spare inverter into the spare input A3
of the bit's final AO332, whose A2 carries the read data. Bit 1's term
joins at input E of its AND5, which the counter bits do not pass. Neither
bit's counter path gains a gate (design review F2).

Nets and layers
~~~~~~~~~~~~~~~

The edit stage lists every layer of each of the 19 changed nets in release
3.1's database and stops if one has wire on V4 to M7 (design review F3).
None has. The nets that it taps are local to the node: the largest is the
inverted ring reset, with 23 pins on M1 to M4. The route stage routes the
19 nets alone on M2 to M4 with every other net held as special wiring, and
fails if a wire lies above M4 or if the router leaves a violation. The
finish stage splices their routes into the edited DEF with the release
finish stage's script, and the report stage compares the final DEF with
release 3.1's, net by net and mask by mask.

The masks that change are M1, V1, M2, V2, M3, V3 and M4.

Power recovery after release 3.2
--------------------------------

Release 4.0 is release 3.2's function in a new layout of release 3.2's
outline, ports and pin order. Its RTL is the 3.2 copy with
``lp/rtl.patch`` and the reset handshake repairs of ``eco/handshake/``,
which come in as an ECO (section Reset handshake repairs in release 4.0). The configuration ``ftc_deep_lp`` includes release 3.0's
limits and adds the goal of 75.0 mW on the workload, and the targets check
holds the standard cells to 26.9 mW, 10% below release 3.2.

Measured split
~~~~~~~~~~~~~~

``scripts/power_split.py`` sums the sign-off's power table by unit and by
class and counts the macros' clock edges. On release 3.2 (run ``r35``) the
workload takes 97.82 mW: 67.90 mW in the macros (46.58 mW of it on their
clock pins and 20.0 mW of adder) and 29.92 mW in the standard cells, of
which 4.99 mW is the clock network, 11.87 mW flops and 13.06 mW logic. The
dictionary takes 9.7 mW and the packer 7.4 mW.

The workload carries 2,097 flits in 9,203 ns, so each macro is written in
91% of the ``fclk`` cycles and read 8,387 times in 11,048 ``cclk`` cycles.
A macro takes 1.345 pJ on each clock transition, enabled or not, so gating
its clocks to its accesses saves 7.4 mW. The review's estimate rested on
1,202 flits and 22.8 mW (review W6).

Changes and their gains
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Gain on the workload
     - Run
   * - A clock gate on each macro's read and write clock
     - 7.35 mW (macro clock pins 46.58 to 39.23 mW)
     - ``r38``
   * - The dictionary's lane field and other bytes clocked only on a valid
       slot, one gate a lane in each of the two stages
     - 0.35 mW of flops, 0.44 mW of standard cells with the new gates
     - ``r38``
   * - Each 16-byte slice of an accumulator word clocked only when written
       or shifted
     - 0.08 mW, within the spread between placements
     - ``r39``
   * - Setup slack given to smaller cells after the tree
     - -0.31 mW, so not kept
     - ``r40``

Each macro gate sits in ``ftc_buffer_ram`` beside its macro's clock pins.
The read gate takes the read stage's gated clock and is enabled by
``read_enable``, the net on ``ren_in``; the write gate takes ``fclk`` and is
enabled by ``write_enable``, the net on ``wen_in``. Both are opened by
``scan_en``, and both enables come from reset registers or ports. When a
gate is closed the macro holds its read data, as on a stall. A gate nearer
the pipeline's root was not built, because at link rate the pipeline is
never empty while traffic runs (review W1).

The synthesized netlist adds 24 clock gates and 12 more for the slices,
and 19.6 um2 against release 3.2's 9,187.9 um2. The targets check counts a
starting utilization of 53.2%, inside the band that release 3.0's 53.09%
leaves below 53.5% (review W3).

The layout of run ``r39`` takes 89.93 mW, 60.54 mW in the macros and
29.40 mW in the standard cells. Release 4.0 is that layout with the reset
handshake repairs below brought in as an ECO, and takes 89.93 mW and
29.40 mW (run ``r54``). Both the goal and the standard-cell target stay in
``signoff/pending``: the macros alone take 60.5 mW by their typical view,
and the standard cells' clock tree, wide pipeline registers and compare
logic run in most cycles at link rate.

Clock trees
~~~~~~~~~~~

The trees are built anew by release 3.0's stage with the 16 macro gates
as sinks of their domain's tree, and each macro clock pin lies within 15 ps
of its tree's mean. Placement also spreads cells by routing demand,
because release 4.0's first netlist left one M2 edge of the dictionary
over capacity (run ``r37``). Each domain's mean register arrival moves
against release 3.2, and the integration notes give both.

Reset handshake repairs in release 4.0
--------------------------------------

Release 4.0 also repairs three faults of release 3.2's reset handshakes and
one gap in its constraints. The interface specification, section Release
4.0, gives what is seen at the ports. Releases 1.0 to 3.2 are not changed,
and the README lists which of them carry each fault.

- Command crossing. In release 3.2 each end clears its toggle on a delayed
  view of the other end's reset. The core clears its acknowledge in reset
  while it still sees the node's reset flag, and the node clears its request
  toggle in reset only while it sees the core's. When a ``cclk`` reset falls
  shortly after an ``rclk`` reset ends, the core clears on a flag that the
  node has already dropped, and the node's first apply ends at its start in
  the node's view. In release 4.0 the node's reset alone clears both ends.
  The node clears its toggle from the cycle after it raises its reset flag.
  The core, which sees the flag first, holds its acknowledge at 0 and takes
  no command until the flag falls, in or out of its own reset, and its
  command gate opens meanwhile. At every other time the acknowledge follows
  the request. An ``rclk`` reset therefore ends with both toggles at 0 and
  nothing in flight while both clocks run, and a four-state start gives
  known toggles whatever order the resets are released in.
- Snapshot. The core's reset no longer clears the snapshot registers, which
  the node reads without a synchronizer, so they change only on a snapshot
  command, while its transfer is in flight. The node reads 0 from the cycle
  in which its synchronized core reset flag is 1 until the next snapshot
  starts. The flag that marks a snapshot moves to the status gate, which
  also opens on a written command.
- Re-alignment. A clear to 0 counts as a pointer change under rule 3 of
  section Buffer handshake and resets, so neither a step nor a clear
  follows a change in the next cycle. A clear waits one cycle after a step.
  Each end tells a step from a clear in the previous cycle by registers it
  already has: a clear needs the other side's hold, which ``writer_halted``
  and ``reader_halted`` show one cycle late, and the writer's clear also
  needs reset, which ``reset_age[0]`` shows one cycle late. So the repair
  adds no register.
- Constraints. The held command and settings crossing also ends at
  ``u_counters.settings_wanted``. The functional constraints add it when
  ``RELEASE`` is 4.0, so the ECO, the hand-off views and the sign-off of
  release 4.0 bound it at 750 ps, and the crossing report lists it.

The repairs come into the routed database of run ``r39`` as an ECO, so
that release 4.0 goes on from its best layout. A new layout of the repaired
RTL (run ``r46``) took 0.36 mW more, with the dictionary, whose RTL did not
change, 0.37 mW up: a change of 171 cells moved every placement, tree and
repair of the block, and its hold buffers and SLVT cells grew with them.
The ECO keeps every cell of that layout in place.

- The power patch alone is built as before, its spare stage included, and
  rebuilds run ``r39``'s database. It is the ECO's start, built without
  ``RELEASE``, whose constraint only bounds a path that the start already
  times as a synchronous one.
- The RTL repairs are patches in ``eco/handshake/``, applied to a copy for
  the function checks. Their gate-level form, ``eco/handshake/gates.tcl``,
  is applied to the start's synthesized netlist: 16 gates, and 26 pins of
  the start's gates moved to them, each where the start has the one signal
  that a repair changes (the clear condition of each pointer, the command
  bits where the core reads them, the gate enables, the node's toggle and
  read mask). The result is the ECO's netlist, which the sign-off's
  equivalence checks hold against both the RTL and the final netlist.
- The ECO stages of release 1.1 bring each moved pin's new logic into the
  start and take every other net from the start's own cells. The start's
  layout merged one gate of the writer's hold term with the gate after it,
  so that gate's pin is moved too. The old data gate of the snapshot flag
  and an inverter pair on the clear condition are left without a load and
  removed.
- The snapshot flag changes its clock gate, so it moves to the nearest
  leaf of the status gate's tree, in its own domain and chain.
- The snapshot registers keep the reset term in their data inputs. Their
  gate no longer opens in reset, so the term never acts, and the sign-off's
  equivalence proves them through the gate's enable.
- After the route, the added cells are repaired once more on extracted
  wires with every cell of the start held.

The ECO adds 17 cells and removes 3, and release 4.0 takes 89.932 mW on the
workload, 29.396 mW in the standard cells, against 89.934 and 29.399 mW for
the start (run ``r51``). The snapshot registers and their tree no longer
clock in reset, which saves 4.8 uW, the start's cells around the moved pins
and wires take 2.1 uW more, and the added gates switch only around resets.

Scan
----

Every flop is swapped for its scan twin after the floorplan, and 16 chains
are stitched by location after global placement. A chain stays in one
domain where the counts allow. At ENTRIES 5 there are 10,115 flops in chains
of 632 to 633, and two chains change domain once, each through a lockup
latch on the launching tree. No chain ends on a synchronizer's first stage.
Because the scan flop has only an inverting output, the data inverts at
each flop along a chain.
