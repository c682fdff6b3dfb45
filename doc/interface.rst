Azogues-FTC interface
=====================

Azogues-FTC takes the 256-byte flits of one CXL link direction as 512-bit
beats on ``fclk`` and writes a compressed trace of them as byte-aligned
512-bit words on ``cclk``. This document gives everything that is seen at the
ports and in the registers, and is written so that a testbench and a
reference model can be built from it alone. The plan (Azogues-FTC plan)
gives the implementation. It describes release 1.1 with the command rules
and the ``ID`` value of release 3.2. Release 2.0 is the
same function with ``cclk`` at 1.2 GHz, release 3.0 is release 2.0 with a
32-flit buffer, release 3.1 is release 3.0 with spare cells, release 3.2
is release 3.1 with a fix of the command rules made in metal, and release
4.0, the current release, is release 3.2's function with three repairs in
the reset handshakes, in a new layout that takes less power. Release 1.0 differs from release 1.1 only in its reset
recovery. The sections Release 4.0, Release 3.2, Release 3.0, Release 2.0
and Release 1.0 at the end list what each does otherwise.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cclk``
     - in
     - 1
     -
     - core clock, 1.0 GHz (1.2 GHz in release 2.0)
   * - ``fclk``
     - in
     - 1
     -
     - front-end clock, 1.0 GHz +/- 300 ppm, asynchronous to ``cclk``
   * - ``rclk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous
   * - ``sclk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz, used only when ``scan_mode`` is 1
   * - ``cclk_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fclk_rst_n``
     - in
     - 1
     - async
     - front-end reset, active low
   * - ``rclk_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ing_valid``
     - in
     - 1
     - ``fclk``
     - a beat is present
   * - ``ing_first``
     - in
     - 1
     - ``fclk``
     - the beat is beat 0 of a flit
   * - ``ing_data``
     - in
     - 512
     - ``fclk``
     - beat data, flit byte ``64k+i`` of beat ``k`` on bits ``8i+7:8i``
   * - ``egr_valid``
     - out
     - 1
     - ``cclk``
     - a trace word is offered
   * - ``egr_ready``
     - in
     - 1
     - ``cclk``
     - the trace writer takes the word
   * - ``egr_data``
     - out
     - 512
     - ``cclk``
     - trace word, record byte ``64w+i`` of word ``w`` on bits ``8i+7:8i``
   * - ``egr_side``
     - out
     - 32
     - ``cclk``
     - side-band of the word (see below)
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_done``
     - in
     - 1 each
     - ``rclk``
     - ring word from the previous node
   * - ``ring_in_addr``
     - in
     - 16
     - ``rclk``
     - ring address, bits 15:12 select the node
   * - ``ring_in_data``
     - in
     - 32
     - ``rclk``
     - write data, or read data once done
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_done``, ``ring_out_addr``, ``ring_out_data``
     - out
     - as above
     - ``rclk``
     - ring word to the next node
   * - ``ring_node_id``
     - in
     - 4
     - static
     - this node's number
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``sclk`` for every clock tree
   * - ``scan_en``
     - in
     - 1
     - ``sclk``
     - 1 shifts the scan chains and opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - ``sclk``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``sclk``
     - chain outputs

In functional operation ``scan_mode`` and ``scan_en`` are 0 and
``ring_node_id`` does not change. The block has no other inputs.

Flit format
-----------

A flit is 256 bytes in four beats. Beat ``k`` carries bytes ``64k`` to
``64k+63``.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 1
     - flit header, byte 0 in header bits 7:0
   * - 2 to 241
     - fifteen 16-byte slots, slot ``s`` at bytes ``2+16s`` to ``17+16s``
   * - 242 to 249
     - CRC, not traced
   * - 250 to 255
     - FEC, not traced

A slot is an 8-byte header field (slot bytes 0 to 7, the field's bit ``8i``
is bit 0 of slot byte ``i``) and 8 other bytes (slot bytes 8 to 15). The low
nibble of slot byte 0 is the slot's format code.

Ingress
-------

A beat is taken at a rising edge of ``fclk`` with ``ing_valid`` high. The
interface has no back-pressure. The beats of a flit need not be on
consecutive cycles.

- A beat with ``ing_first`` high starts a flit. The next three beats with
  ``ing_first`` low are its beats 1 to 3.
- A beat with ``ing_first`` low while no flit is open is discarded and not
  counted.
- A beat with ``ing_first`` high while a flit is open abandons the open flit,
  which counts as dropped, and starts a new one.
- A flit is accepted or dropped as a whole when its beat 0 arrives. It is
  dropped when the buffer holds 15 flits that the core has not started to
  read, as the front end sees them up to 3 ``fclk`` cycles late, or while
  the front end or the core is in reset or recovering from one, which after
  a core reset includes the wait for its settings (see Resets).
- Each dropped flit adds one to the dropped-flit counter, and one to the
  drop mark of the next accepted flit, which saturates at 255.

The buffer holds 16 flits. One of them may be in the core's read, so 15
wait.

Trace records
-------------

Each accepted flit gives one record, in arrival order. Nothing is reordered,
merged or left out.

Slot encoding
~~~~~~~~~~~~~

Each slot gives, in this order, a tag byte, the 8-byte field as a literal if
the tag's hit bit is 0, and the slot's 8 other bytes. A record is the
encodings of slots 0 to 14 in order, so it holds 135 (all hits) to 255 bytes
(no hits). The flit header, CRC and FEC are not in the record.

.. list-table:: Tag byte
   :header-rows: 1

   * - Bits
     - Field
   * - 7:5
     - type: bank 0 to 5, 6 for a slot that is not compressed, 7 for a miss
       whose bank already took two updates for this group
   * - 4
     - hit: 1 when the field is taken from the dictionary and left out
   * - 3:0
     - on a hit, the entry. On a miss of type 0 to 5, the entry that was
       written. On type 7, the bank. On type 6, 0.

Slot types
~~~~~~~~~~

The slot-type map (registers ``SLOT_MAP0`` and ``SLOT_MAP1``) gives each of
the 16 format codes a value from 0 to 7. A value of 0 to 5 names a bank; 6 and
7 mean that the slot is not compressed. A slot whose bank is disabled in
``CONTROL`` is not compressed either. A slot that is not compressed gets tag
``0xC0`` and its field as a literal, and neither reads nor changes any bank.

Dictionary
~~~~~~~~~~

There are six banks. Each bank has ``ENTRIES`` entries (5 in this build; the
block accepts 4 to 16), each a 64-bit field with a valid bit, and a
replacement pointer from 0 to ``ENTRIES-1``. After a clear every valid bit
and every pointer is 0.

The slots of a flit are taken in four groups: group ``g`` holds slots ``4g``
to ``4g+3`` (group 3 holds slots 12 to 14). The result is exactly that of
this sequential rule, applied to each slot of a flit in slot order, with the
update count of every bank set to 0 at the start of each group:

1. If the slot is not compressed, emit tag ``0xC0``.
2. Else, with bank ``b``: if a valid entry of ``b`` holds the field, emit a
   hit on that entry (the lowest such entry; the rule never stores a field
   twice in one bank).
3. Else, if ``b`` has taken two updates in this group, emit type 7 with
   ``b`` in bits 3:0. The bank does not change.
4. Else write the field to entry ``p``, the bank's pointer, set its valid
   bit, emit a miss on entry ``p``, set the pointer to ``(p+1) mod ENTRIES``
   and count one update for ``b``.

Outcomes that follow from the rule, where requests meet on one entry or
bank:

- Two slots of one group with one field in one bank: the first misses and
  writes entry ``p``, the second hits entry ``p``.
- A slot whose field was in an entry that an earlier slot, in its own group
  or in an earlier group, overwrote: it misses, unless that earlier slot
  wrote the same field.
- A third miss to one bank in one group: type 7, and the field is sent as a
  literal.
- Two slots of different banks never interact.

A decoder that keeps the same banks and applies the same rule to the tags
rebuilds every field.

Word packing
~~~~~~~~~~~~

A record starts on a new word. Record byte ``j`` goes to word ``j/64`` of the
record, at bits ``8(j mod 64)+7 : 8(j mod 64)``. The last word of a record
may be partial, and its bytes above the count are 0. A record takes 3 or 4
words.

.. list-table:: ``egr_side``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:16
     - flit header, on every word of the record
   * - 15
     - record start, 1 on the record's first word
   * - 14:8
     - valid bytes in this word, 1 to 64
   * - 7
     - record end, 1 on the record's last word
   * - 6
     - on the first word: flits may be lost just before this record (loss
       bit, see below). On the last word: the dictionaries were cleared
       before this record
   * - 5:0
     - on the last word: flits dropped just before this record (the flit's
       drop mark, saturated at 63)

Bits 5:0 are 0 on every word but the last, and bit 6 is 0 on every word
that is neither the first nor the last. A record has at least 3 words, so
its first word is never its last.

The loss bit says that an unknown number of flits may be missing just
before the record, because a reset of ``fclk`` or ``cclk`` discarded or
refused them. For each fall of ``fclk_rst_n`` or ``cclk_rst_n`` it is 1 on
the first record whose flit's beat 0 arrived after that fall. Falls with no
record between them give one such record. It is 0 on every other record, so
also after a reset of ``rclk_rst_n`` alone. Flits refused meanwhile are
still counted in the drop mark and the dropped-flit counter, as described
under Ingress and Resets. The bit is set on every record after which the
drop mark alone would understate the gap, so a trace reader must take a
record with the loss bit as the start of a new stretch of the trace for
counting flits. The decoder keeps its banks across it, and clears them only
for a record whose last word has bit 6 set.

Egress handshake
~~~~~~~~~~~~~~~~

A word moves at a rising edge of ``cclk`` with ``egr_valid`` and
``egr_ready`` both high. While ``egr_valid`` is high and ``egr_ready`` low,
``egr_valid``, ``egr_data`` and ``egr_side`` hold. The block raises
``egr_valid`` whether or not ``egr_ready`` is high, so a trace writer may
wait for ``egr_valid`` before it raises ``egr_ready``. While ``egr_ready`` is
low the core goes on until its egress storage of 4 words is full, and the
buffer then fills and drops whole flits.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``egr_ready`` high and flits waiting, one flit is taken every four
``cclk`` cycles. The last word of a record leaves at most 15 ``cclk`` cycles
after the cycle in which the core reads the flit's first beat from the
buffer, when ``egr_ready`` stays high. A flit's beats are in the buffer at
most 8 cycles of ``cclk`` after its beat 3 is taken, unless the core is
busy.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

An apply command (``COMMAND`` bit 0) takes effect between two flits. The
first flit whose record starts after the change is encoded with the new
slot-type map and bank enables and with every bank cleared before its first
slot, and its record's last word has ``egr_side`` bit 6 set. Every earlier
flit is encoded entirely with the old settings and banks. Which flit is the
first depends on the crossing from ``rclk`` to ``cclk`` and is free within
these rules. A ``cclk`` reset also clears the banks, and its core takes the
settings of an automatic apply before it traces again (see Commands and
status), so the first record after it has bit 6 set on its last word too.

Register ring
-------------

The ring word is ``valid``, ``write``, ``done``, ``addr[15:0]`` and
``data[31:0]``. At each rising edge of ``rclk`` the node registers the word
from ``ring_in_*`` and drives it on ``ring_out_*`` one cycle later. When the
word is valid, not done and ``addr[15:12]`` equals ``ring_node_id``, the node
performs the access in that cycle: a write updates the register, a read puts
the register's value on ``data``, and either sets ``done``. Every other
valid word passes unchanged. After a cycle with ``ring_in_valid`` low,
``ring_out_valid`` is 0 and the other ``ring_out_*`` fields keep their last
values. An access to an offset that the table does not list sets
``done``, writes nothing and reads 0. While ``rclk`` is in reset
``ring_out_valid``, ``ring_out_write`` and ``ring_out_done`` are 0 and ring
words are lost.

Offsets are ``addr[11:0]``, one 32-bit register each.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - R
     - 0x46544302
     - block identity. Bits 31:8 are 0x465443 in every release, and bits
       7:0 the revision, 0x01 for releases 1.0 to 3.1 and 0x02 for
       release 3.2
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x0000003F
     - bits 5:0, bank ``b`` enabled; other bits read 0
   * - 0x002
     - ``SLOT_MAP0``
     - RW
     - 0x00DAC688
     - bits ``3c+2:3c``, the value of format code ``c`` (0 to 7); bits 31:24 read 0
   * - 0x003
     - ``SLOT_MAP1``
     - RW
     - 0x00DB6DB6
     - the same for format codes 8 to 15
   * - 0x004
     - ``COMMAND``
     - W
     -
     - bit 0 apply ``CONTROL`` and the slot-type map; bit 1 take a counter
       snapshot; reads 0
   * - 0x005
     - ``STATUS``
     - R, bit 2 W1C
     - see text
     - bit 0 busy, bit 1 core in reset, bit 2 core reset seen
   * - 0x008, 0x009
     - ``HIT_LO``, ``HIT_HI``
     - R
     - 0
     - snapshot of the hit counter, bits 31:0 and 47:32
   * - 0x00A, 0x00B
     - ``LITERAL_LO``, ``LITERAL_HI``
     - R
     - 0
     - snapshot of the literal counter
   * - 0x00C, 0x00D
     - ``CONFLICT_LO``, ``CONFLICT_HI``
     - R
     - 0
     - snapshot of the conflict counter
   * - 0x00E, 0x00F
     - ``DROP_LO``, ``DROP_HI``
     - R
     - 0
     - snapshot of the dropped-flit counter

The reset map gives format codes 0 to 5 banks 0 to 5 and the other codes 6.

Commands and status
~~~~~~~~~~~~~~~~~~~

A transfer carries one command from the node to the core. Software starts
one by a write to ``COMMAND`` with bit 0 or bit 1 set, and the node starts
an apply of its own after each reset (see Automatic apply). The node sends
the core no new request during an ``rclk`` reset, so a transfer in flight
when the reset begins ends with the core's answer, within the reset's
minimum length while both clocks run. A transfer that is still in flight
when the node leaves an ``rclk`` reset is a leftover. It arises only when a
``cclk`` reset overlaps the end of the ``rclk`` reset, since the core
clears its answer in reset, and it ends once the core has left reset and
taken it without effect.
``STATUS.busy`` is 1 while a transfer is in flight or a software command is
held. A transfer ends once the core has taken the command, within 10
``rclk`` cycles while both clocks run. Writes to ``CONTROL`` and the map are
accepted at any time and reach the core only with the next apply, which
takes the values that they hold in the cycle in which its transfer starts.
A write in that very cycle is not taken and reaches the core only with the
apply after it.

A write to ``COMMAND`` with bit 0 or bit 1 set has one of three outcomes:

.. list-table::
   :header-rows: 1

   * - When it is written
     - Outcome
   * - busy is 0, and the node does not start its own apply in that cycle
     - its transfer starts at once
   * - no command is held, and the node's own apply is in flight or starts
       in that cycle, or a leftover is in flight
     - it is held, one deep, and its transfer starts in the first cycle in
       which no transfer is in flight and the node owes no apply, with the
       values of that cycle
   * - a software command's transfer is in flight (a written or a held
       one), or a command is held (also in the cycle in which the held
       command's transfer starts)
     - it is ignored

When a command is held and the node owes an apply, the node's apply starts
first and the held command after it has ended. So when a leftover ends with
a command held, the node's apply goes next and the held command last. A
``cclk`` reset that comes while a command is held arms the node, and the
held command waits until the core has left reset and taken the node's
apply. In each of these cases busy stays 1 from the write through the held
command's transfer and falls once, after it. Software that writes a command
and waits for busy to read 0 therefore waits for its own command, and the
node starts no apply of its own behind it unless a new reset comes. While
both clocks run and the core is out of reset, busy lasts up to 20 ``rclk``
cycles when a command is held behind the node's apply, and up to 30 when it
is held behind a leftover. While the core is in reset a held command waits
and busy stays 1, however long the reset lasts.

Once its transfer has started, a held command is a software transfer like
any other. A ``cclk`` reset can then take it without effect, and the node's
apply follows it once the core has left reset, so busy can read 0 between
the two, as after any software command that meets a ``cclk`` reset. An
``rclk`` reset can leave it as a leftover, and drops a command that is
still held.

When an ``rclk`` reset and a ``cclk`` reset overlap, busy may read 1 for a
few ``rclk`` cycles after the ``rclk`` reset, while such a leftover is in
flight, and a command written then is held.

- Apply: the core takes the new settings between two flits, as described
  under Configuration changes.
- Snapshot: the core copies the four counters in one ``cclk`` cycle, so the
  snapshot counts every event up to one edge and none after it. While a
  transfer is in flight the snapshot registers read 0. A snapshot with bit 0
  also set is taken in the cycle that the command reaches the core.

A ``cclk`` reset clears the snapshot registers, and a read while
``STATUS.core_in_reset`` is 1 may return any value. After an ``rclk`` reset
the snapshot registers read 0 until the next snapshot.
``STATUS.core_in_reset`` (bit 1) is the core reset as seen on ``rclk``.
``STATUS.core_reset_seen`` (bit 2) is set when a ``cclk`` reset is seen,
also while the node is itself in reset, so it reads 1 after power-up. It reads
1 while bit 1 is 1, and otherwise stays set until a 1 is written to it. An
``rclk`` reset does not clear it. A command that reaches the core while
it is in reset is taken without effect.

Automatic apply
~~~~~~~~~~~~~~~

Every record is encoded with the ``CONTROL`` and map values that the ring
held when the last apply transfer that the core took before the record's
flit started, and the ring reads back the values that the core uses until
software writes ``CONTROL`` or the map again. The node keeps this true
across resets with an apply of its own:

- The node is armed by its own reset and by every ``rclk`` cycle in which
  ``STATUS.core_in_reset`` is 1.
- It starts its apply in the first ``rclk`` cycle in which it is armed, out
  of reset, ``STATUS.core_in_reset`` is 0 and no transfer is in flight, and
  it is then no longer armed. A held command does not delay it, and waits
  while the node is armed (see Commands and status). The apply carries bit
  0 alone, with the values that ``CONTROL`` and the map hold in that cycle.
- A ``cclk`` reset that comes while the node's apply is in flight takes it
  without effect. Every ``cclk`` reset lasts long enough to be seen on
  ``rclk``, so it arms the node again and the apply is repeated.

Each reset of ``cclk_rst_n`` or ``rclk_rst_n`` therefore ends with one
automatic apply that the core takes out of reset, and resets that overlap
end with one. An apply taken in reset has no effect and is followed by
another. The node's own reset passes its three-stage synchronizer, so when
``rclk_rst_n`` falls less than 3 ``rclk`` cycles before ``cclk_rst_n``
rises, the node may still send an apply that the core takes before the
node's reset begins, and the ``rclk`` reset then ends with a second one.

After a ``cclk`` reset the core starts no flit until it has taken an apply
out of reset, normally the node's own. Flits that arrive meanwhile are
refused and counted in the drop mark, and the buffer is empty when tracing
restarts. The first record has the loss bit on its first word and bit 6 on
its last word, and is encoded with the ring's values. Software needs no
restore sequence, and ``STATUS.core_reset_seen`` still reports the reset.
While the node is in reset, from the third ``rclk`` edge after
``rclk_rst_n`` falls to the third after it rises, the core goes on waiting,
however long that lasts.

After an ``rclk`` reset alone the ring registers hold their reset values,
and the node's apply gives the core these values between two flits, like
any apply. Tracing goes on meanwhile, no flit is refused because of it, and
no record gets the loss bit from it. The first record encoded with the
reset values has bit 6 on its last word.

Counters
~~~~~~~~

Four 48-bit counters on ``cclk``, which wrap and are cleared by a ``cclk``
reset. Each slot of type 0 to 7 counts once.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - hit
     - slots with the hit bit set
   * - literal
     - slots whose field is sent as a literal (every slot without a hit)
   * - conflict
     - slots of type 7
   * - dropped
     - flits dropped at ingress, as counted under Ingress

A flit dropped at ingress reaches the dropped counter within 8 ``cclk``
cycles.

Resets
------

Each reset is asynchronous at its pin, active low, and is taken through a
synchronizer of its own clock. Every clock must run while its reset is low.
Each reset is low for at least its minimum length:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``fclk_rst_n``
     - 40 ``fclk`` cycles
   * - ``cclk_rst_n``
     - 40 ``cclk`` cycles
   * - ``rclk_rst_n``
     - 8 ``rclk`` cycles

The lengths are derived in the plan. The resets may be asserted in any order
and at any time, alone or together.

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``fclk_rst_n``
     - Beats are ignored from the third rising edge of ``fclk`` after the pin
       falls, and flits are refused until the buffer is re-aligned. Flits
       not yet started by the core are discarded and not counted, and so is
       a flit being written. A flit that the core has started is traced in
       full. The drop mark being collected is lost. Flits refused while
       re-aligning count in the next record's drop mark, and may or may not
       count in the dropped-flit counter. The first record after the reset
       has the loss bit.
   * - ``cclk_rst_n``
     - ``egr_valid`` goes to 0 within 4 cycles of the reset going low, and the
       words held in egress, the flit in the core and every waiting flit are
       discarded. Words may still leave egress in the 4 cycles after the
       fall, so a record can be cut after any of its words. The front end
       learns of the reset through the reader's hold, so a beat 0 that
       arrives up to 9 ``fclk`` cycles after the fall can still be taken,
       and its flit is then discarded too. No drop mark counts the
       discarded flits. Later flits, and those arriving until the core has
       taken its automatic apply, are refused. They count in the next
       record's drop mark, and in the dropped-flit counter when their beat
       0 arrives more than 8 cycles after ``cclk_rst_n`` rises (earlier ones
       may or may not count). The drop mark being collected at the front
       end is kept, and the refused flits add to it, but a flit that is
       taken after the fall and then discarded carries away the mark
       collected before it. A flit whose beats straddle the fall of
       ``cclk_rst_n`` may be discarded or refused. Dictionaries and counters
       return to their reset values, and the core takes the ring's settings
       from the automatic apply. The first record after the reset has the
       loss bit on its first word and bit 6 on its last word.
   * - ``rclk_rst_n``
     - The ring registers return to their reset values. A command in
       flight may or may not take effect, and a held command is dropped.
       The node's automatic apply then gives the core the reset values
       between two flits, and no flit is refused or lost.

Resets together or overlapping add their effects, and a flit refused while
the writer re-aligns after ``fclk_rst_n`` may or may not count in the
dropped-flit counter, whatever ``cclk`` reset overlaps. Flits are refused
from the first fall until the last of the recoveries below has ended, and
the first record after them has the loss bit if ``fclk_rst_n`` or
``cclk_rst_n`` was among them.

Recovery
~~~~~~~~

Each reset pin passes a three-stage synchronizer, so the logic behind it
leaves reset at the third rising edge of its clock after the pin rises. The
block is back in service after these bounds, each counted from the rise of
the named pins, with every clock running:

.. list-table::
   :header-rows: 1

   * - After
     - Back in service
   * - ``fclk_rst_n``
     - the first beat 0 that arrives 64 ``fclk`` cycles after both
       ``fclk_rst_n`` and ``cclk_rst_n`` are high is accepted, buffer space
       permitting
   * - ``cclk_rst_n``
     - the first beat 0 that arrives both 64 ``fclk`` cycles after
       ``fclk_rst_n`` and ``cclk_rst_n`` are high and 8 ``rclk`` cycles
       after ``cclk_rst_n`` and ``rclk_rst_n`` are high (18 ``rclk`` cycles
       if software has a transfer in flight at any time between the later
       rise and the node's apply) is accepted, buffer space permitting.
       ``egr_ready`` is taken from the fourth rising edge of ``cclk``.
   * - ``rclk_rst_n``
     - the ring word registered at the fourth rising edge of ``rclk`` and
       every later one are handled normally; the automatic apply reaches
       the core within 8 ``rclk`` cycles, or 18 if a software transfer is in
       flight meanwhile, while the core is out of reset

The bound after a ``cclk`` reset follows from the synchronizer depths:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - core leaves reset, and its reset flag falls
     - 4 ``cclk`` cycles
   * - the node sees the flag fall (two-stage synchronizer and phase)
     - 3 ``rclk`` cycles
   * - the node starts its apply
     - 1 ``rclk`` cycle
   * - the core sees the request (two-stage synchronizer and phase), takes
       the apply and ends its hold
     - 5 ``cclk`` cycles
   * - the writer sees the hold end (two-stage synchronizer and phase) and
       the capture register takes the beat
     - 4 ``fclk`` cycles
   * - a software transfer that is still in flight ends first
     - up to 10 ``rclk`` cycles

The sum is 4 ``rclk`` cycles and about 13 ns, so 8 ``rclk`` cycles leaves
more than 2 ``rclk`` cycles of margin, and 18 covers the software transfer.

Release 4.0
-----------

Release 4.0 has release 3.2's function with three repairs in the reset
handshakes. Its RTL also gates each buffer macro's read and write clock to
the cycles in which that macro is read or written, and clocks each
dictionary lane's field and other bytes only when the lane takes a valid
slot. The gating is not seen at the ports or in the registers. The repairs
are seen only around resets, as described below, and every other port
transfer comes in the same cycle as in release 3.2. The testbench of release
4.0 is release 3.2's with a test of each repair, and its command cases after
overlapping resets expect what this section gives.

``ID`` reads 0x46544302 in both, because bits 7:0 count revisions of the
function. Software cannot tell the two apart.

Command crossing at an ``rclk`` reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ``rclk`` reset clears both ends of the command crossing. The node raises
its reset flag at the first ``rclk`` edge of its reset and clears its
request toggle from the second. From the cycle in which the core sees the
flag until the cycle in which it sees the flag fall, the core holds its
answer at 0 and takes no command, in or out of its own reset. At all other
times its answer follows the request, also in reset, where a command is
taken without effect. The node therefore sends the core no new request
during an ``rclk`` reset. While both clocks run, a transfer in flight when
the reset begins ends within the reset's minimum length, taken by the core
or not, and no transfer is in flight when the node leaves reset, whatever
``cclk`` reset overlaps it. ``STATUS.busy`` reads 0 at the fourth rising edge
of ``rclk`` after ``rclk_rst_n`` rises.

The node's apply starts at that edge unless ``STATUS.core_in_reset`` reads 1
there. A ``COMMAND`` write after it has the outcome that the table under
Commands and status gives for the cycle of the write:

- With the node's apply in flight or starting in that cycle, the command is
  held. A ``cclk`` reset that takes the apply without effect arms the node
  again, and the held command waits until the core has left reset and
  taken the repeated apply. Busy stays 1 from the write and falls once,
  after the held command's transfer.
- With nothing in flight and the node's apply owed but not startable,
  because ``STATUS.core_in_reset`` reads 1, busy reads 0 and the command
  starts at once. It is taken without effect if it reaches the core in
  reset, and the node's apply follows once ``STATUS.core_in_reset`` reads
  0. That bit can still read 1 for up to 3 ``rclk`` cycles after the core
  has left reset, so a command written then can reach the core out of
  reset and take effect, and the node's apply is then a second apply. A
  snapshot that starts while ``STATUS.core_in_reset`` reads 1 is not
  marked as taken, so ``HIT_LO`` to ``DROP_HI`` read 0 after it, also where
  the core took it.

In release 3.2 the core clears its answer while it is in reset and still
sees the node's reset flag, and the node clears its toggle only while it
sees the core in reset during its own reset. When a ``cclk`` reset falls
shortly after ``rclk_rst_n`` rises, the two can disagree. A transfer is then
left over, or, with the toggle at 1, the node's apply at the fourth edge
ends at its start in the node's view, busy reads 0 at the fifth edge, and a
snapshot written there reaches the core in reset and is lost.

Snapshot registers at a ``cclk`` reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``cclk`` reset leaves the snapshot registers unchanged. ``HIT_LO`` to
``DROP_HI`` read 0 from the ``rclk`` cycle in which ``STATUS.core_in_reset``
reads 1 until a snapshot that starts while ``STATUS.core_in_reset`` reads 0
has been taken, and a read in an earlier
cycle returns the last snapshot. In release 3.2 the core clears the
registers at the third ``cclk`` edge after the fall, while the node can
still read them, so a read in the cycle in which the cleared bits arrive can
return a value that the registers never held while ``STATUS.core_in_reset``
still reads 0.

Re-alignment
~~~~~~~~~~~~

A side that re-aligns after a reset changes its pointer at most every second
cycle, a clear to 0 included, so the other side samples every value. When
``fclk_rst_n`` falls while ``cclk_rst_n`` is high, at most 12 ``fclk``
cycles after it rises, and no apply command is written from the fall of
``cclk_rst_n`` until 8 ``rclk`` cycles after its rise, the write pointer
stays cleared until the writer's reset ends. The writer's first step then
comes at the fifth rising edge of ``fclk`` after ``fclk_rst_n`` rises, and
the others follow at every second edge. With the read pointer n counts from
0 the shorter way round (n at least 1) and no other reset meanwhile, a beat
0 that arrives at or before the (2n + 5)-th rising edge of ``fclk`` after
the rise is refused. In release 3.2 a side in reset can clear its pointer on
a stale view of the other side's hold and step it in the next cycle. The
bounds of the section Release 3.0 hold as written.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 4.0
     - Release 3.2
   * - ports, port timing and pin order
     - as in release 3.2
     - as in release 3.1
   * - register map and ``ID``
     - as in release 3.2
     - as in the sections above
   * - transfer in flight when the node leaves an ``rclk`` reset, both
       clocks running
     - none, busy reads 0 at the fourth edge
     - a leftover when a ``cclk`` reset overlaps the end of the ``rclk``
       reset
   * - longest busy after a write, with both clocks running and the core out
       of reset
     - 20 ``rclk`` cycles, for a command held behind the node's apply
     - 30 ``rclk`` cycles, for a command held behind a leftover
   * - snapshot registers at a ``cclk`` reset
     - unchanged, read as 0 from the cycle in which
       ``STATUS.core_in_reset`` reads 1
     - cleared, and a read while ``STATUS.core_in_reset`` reads 1 may
       return any value
   * - pointer changes while re-aligning
     - at most every second cycle, a clear included
     - steps at most every second cycle, and a clear can be followed by a
       step
   * - cycle of every other port transfer, latency and throughput
     - as in release 3.2
     - as in release 3.0

Everything that the table does not list is as in release 3.2.

Release 3.2
-----------

Release 3.2 is release 3.1 with a fix in the ring node made in metal alone.
Release 3.1 is release 3.0 with spare cells and has release 3.0's function,
ports, register map, clocks and port budgets. Release 3.2 keeps them all but
two command rules and the value of ``ID``, and its rules are those of the
sections Commands and status and Automatic apply above. Releases 1.1 to 3.1
follow the release 3.1 column below.

In release 3.1 the node's request follows the core's answer during an
``rclk`` reset, and the two chase each other until the reset ends. A
request of that chase, or its answer, can still be on its way when the
reset ends. In the first case it is a leftover, and a command written
while it is in flight is ignored, so a first command written right after an
``rclk`` reset can be lost without a trace. In the second case the node
takes the answer for its own apply's, the core never takes the apply, and a
command written next starts at once.

Release 1.0 has the same chase but no apply of its own. After an ``rclk``
reset busy can read 1 for one or two cycles without any command, up to the
ring word registered at the fifth rising edge of ``rclk`` after
``rclk_rst_n`` rises. When ``cclk_rst_n`` falls in the 4 ``rclk`` cycles
after that rise, it can read 1 for up to three cycles, up to the word
registered at the sixth edge. A command written while busy reads 1 is
ignored.
A stale answer can instead meet a software command written at the fourth
edge. It ends the command in the node's view at once, so busy reads 0 at
the next edge and 1 for one cycle after that. The core still takes the
command, at the third ``cclk`` edge after the write, so an apply takes
effect and a snapshot read at the next edge already returns the new
snapshot.

Release 3.1 also starts a held command before an apply that the node
owes, which can happen when a ``cclk`` reset meets a held command. Busy then
reads 0 between the two transfers, and a snapshot read that follows gets 0
while the node's apply is in flight.

Both releases use the same base layers, so software tells them apart by
``ID`` bits 7:0, the revision.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.2
     - Release 3.1
   * - ``ID``
     - 0x46544302
     - 0x46544301
   * - the node's request during an ``rclk`` reset
     - holds, so a transfer in flight ends with the core's answer and no
       leftover remains after an ``rclk`` reset alone
     - follows the core's answer, so the two chase each other and a
       leftover or a stale answer can remain when the reset ends
   * - the node's apply after an ``rclk`` reset alone
     - always taken by the core
     - can be lost when a stale answer of the chase ends it
   * - ``COMMAND`` written while a leftover is in flight and no command is
       held, also while busy reads 1 after overlapping ``rclk`` and
       ``cclk`` resets
     - held, and started after the node's apply
     - ignored
   * - a command held while the node owes an apply
     - the node's apply starts first and the held command after it
     - the held command starts first and the node's apply after it
   * - a command held when a ``cclk`` reset comes
     - waits while ``STATUS.core_in_reset`` is 1 or the node is armed, so
       until the core has left reset and taken the node's apply
     - starts when the transfer ahead of it ends, and is taken without
       effect if it reaches the core in reset
   * - busy after a write that is held
     - falls once, after the held command's transfer
     - can read 0 between the held command's transfer and the node's apply
       when a ``cclk`` reset has armed the node
   * - longest busy after a write, with both clocks running and the core out
       of reset
     - 30 ``rclk`` cycles, for a command held behind a leftover
     - 20 ``rclk`` cycles, for a command held behind the node's apply

Everything that the table does not list is as in release 3.1.

Release 3.0
-----------

Release 3.0 is release 2.0 with a buffer of 32 flits in eight 128x64 macros.
The function, the ports, the register map, the clocks and the port budgets
are those of release 2.0. The writer accepts a flit while fewer than 31
flits wait that the core has not started to read, seen with the lag given
under Ingress, so 31 flits wait and one may be in the core's read.

At link rate the front end brings one flit every four ``fclk`` cycles
(4.0 ns), so the 32 flits cover a stall of the trace writer of about 128 ns,
where the 16 flits of release 2.0 cover about 64 ns.

Depth
~~~~~

With ``egr_ready`` low from reset and then all-literal flits at full link
rate, exactly 34 flits are accepted and the 35th is refused. The first
record (4 words) fills the egress storage, the pipeline from the buffer read
to egress holds the whole of the second flit, the read has started the
third, and 31 wait in the buffer.

Re-alignment after resets
~~~~~~~~~~~~~~~~~~~~~~~~~

The write and read pointers count flits modulo 64 (32 in release 2.0). A side
that re-aligns after a reset steps its pointer one count at most every second
cycle, the shorter way round, as the plan describes under Buffer handshake
and resets. After a reset alone the side in reset steps over the flits that
waited, at most 31, and starts during its reset. When the front end is reset
while the reader still holds after a core reset, the writer can clear its
pointer, and the reader keeps its own, so the writer has up to 32 steps to
make once its reset has ended (for example from 0 to 32 when the buffer was
empty at 32).

An ``fclk`` reset and a ``cclk`` reset overlap when either pin falls before
the block is back in service after the other, by the bounds for that reset
alone. For overlapping resets the Recovery table's 64 ``fclk`` cycles after
both ``fclk_rst_n`` and ``cclk_rst_n`` are high become 96, in the
``fclk_rst_n`` row and in the ``cclk_rst_n`` row. Every other bound of the
table holds as written.

The 96 cycles follow from the overlap, counted from the later rise of the
two pins:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - the writer leaves reset (three-stage synchronizer and phase), and its
       clear ends
     - 4 ``fclk`` cycles
   * - 32 steps, one every second cycle
     - 64 ``fclk`` cycles
   * - the writer sees the pointers equal and leaves its hold
     - 2 ``fclk`` cycles
   * - the reader sees the last step (two-stage synchronizer and phase) and
       leaves its hold
     - 4 ``cclk`` cycles
   * - the writer sees the hold end (two-stage synchronizer and phase) and
       the capture register takes the beat
     - 4 ``fclk`` cycles

The sum is about 77 ``fclk`` cycles, so 96 leaves 19 cycles of margin. The
reader's wait for the automatic apply runs meanwhile and keeps its own bound
of 8 ``rclk`` cycles.

An ``fclk`` reset alone keeps its bound of 64 cycles. Counted from the fall
of the pin, the writer enters reset and raises its hold (5 cycles), the
reader answers with its halted flag (4 ``cclk`` cycles), the writer sees it
(3 cycles), makes 31 steps (62 cycles), leaves its hold (2 cycles) and takes
the next beat (1 cycle). That is about 76 cycles after the fall, or 36 after
the rise of a reset of the minimum length, 28 cycles inside the bound. A
``cclk`` reset alone makes the reader's 31 steps the same way in about 64 ns
from the fall. They end about 31 ns after the rise of a reset of the minimum
length, well inside its bound of 8 ``rclk`` cycles, which does not change.

The minimum reset lengths stay at 40 cycles of ``fclk`` and ``cclk``. They
still cover the synchronizer and the clear, 4 cycles, ten times over. They no
longer cover the re-alignment of a reset alone, but a side holds after its
reset has ended until its steps are done, so a pulse shorter than the
re-alignment is safe, and the recovery bounds count from the rise. Keeping
the lengths leaves the chip's reset sequence as it is for release 2.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
     - Release 2.0
   * - buffer
     - 32 flits in eight 128x64 macros
     - 16 flits in eight 64x64 macros
   * - flits that wait before a flit is dropped
     - 31
     - 15
   * - stall covered at link rate
     - about 128 ns
     - about 64 ns
   * - flits accepted with ``egr_ready`` low from reset before the first
       refused one
     - 34
     - 18
   * - a full backlog drained at full link rate
     - 31 flits in 155 flit times (0.62 us)
     - 15 flits in 75 flit times (0.3 us)
   * - beat 0 accepted after overlapping ``fclk`` and ``cclk`` resets
     - 96 ``fclk`` cycles after both pins are high
     - 64 ``fclk`` cycles after both pins are high
   * - re-alignment after an ``fclk`` reset of the minimum length
     - up to about 36 ``fclk`` cycles after the rise
     - mostly within the reset

Everything that the table does not list is as in release 2.0.

Release 2.0
-----------

Release 2.0 runs ``cclk`` at 1.2 GHz (833 ps) and keeps the function, the
ports and the register map of release 1.1. ``fclk`` stays at 1.0 GHz +/-
300 ppm and ``rclk`` and ``sclk`` at 100 MHz. The port budgets are the same
in picoseconds, because the neighbours' wires and registers do not speed up
with the core. Every rule above that counts ``cclk`` cycles counts them at
833 ps.

The link still brings one flit every four ``fclk`` cycles, which is
4 x 999.7 / 833 = 4.80 ``cclk`` cycles. At link rate with ``egr_ready`` high
the core therefore waits between flits, and no flit is refused. While flits
wait in the buffer the core still takes one every four ``cclk`` cycles, so a
backlog left by back-pressure from the trace writer drains by one flit in
every five that arrive, and 15 waiting flits drain in 75 flit times
(0.3 us) with the link at full rate. In release 1.1
such a backlog drains only in the link's gaps.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 1.1
   * - ``cclk``
     - 1.2 GHz, 833 ps
     - 1.0 GHz, 1000 ps
   * - flits at link rate
     - one per 4.80 ``cclk`` cycles, the core waits
     - one per 4.00 ``cclk`` cycles, the core is busy
   * - a backlog of waiting flits
     - drains at full link rate
     - drains only in the link's gaps
   * - last word of a record after the first buffer read
     - at most 15 cycles, 12.5 ns
     - at most 15 cycles, 15 ns
   * - ``cclk_rst_n`` minimum length
     - 40 cycles, 33.3 ns
     - 40 cycles, 40 ns
   * - ``egr_ready`` taken after a ``cclk`` reset
     - from the fourth ``cclk`` edge, within 3.3 ns
     - from the fourth ``cclk`` edge, within 4 ns

The recovery bounds keep their counts in ``fclk`` and ``rclk`` cycles. Of
the derivation of the bound after a ``cclk`` reset (section Recovery) only
the 9 ``cclk`` cycles change, from 9 ns to 7.5 ns, so the worst case falls
from about 53 ns to about 51.5 ns against the same 8 ``rclk`` cycles.

Release 1.0
-----------

Release 1.0 stays buildable and signed off. It differs from release 1.1
only here:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.0
   * - ``egr_side`` bit 6 on a record's first word
     - the loss bit
     - always 0
   * - flits lost to a reset of ``fclk`` or ``cclk``
     - marked by the loss bit
     - not marked, so the trace shows no gap
   * - settings after a ``cclk`` reset
     - the ring's values, from the automatic apply, before tracing restarts
     - the reset values, until software sends an apply; tracing restarts
       without waiting
   * - settings after an ``rclk`` reset alone
     - the ring's reset values, from the automatic apply
     - the core keeps the settings that it was last given
   * - ``COMMAND`` written while busy
     - held once while the node's apply is in flight, otherwise ignored
     - ignored
   * - flit refused after a ``cclk`` reset
     - until 8 ``rclk`` cycles (18 with a software transfer in flight)
       after ``cclk_rst_n`` and ``rclk_rst_n`` are high
     - until 64 ``fclk`` cycles after ``fclk_rst_n`` and ``cclk_rst_n``
       are high
   * - software after a core reset
     - nothing to do
     - clears ``STATUS.core_reset_seen`` and sends an apply, as the
       release 1.0 interface, section After a core reset, describes
