Mazurka-OFD interface
=====================

Mazurka-OFD decodes options quote messages. Four lanes take packets from
the packet engine, cut them into messages, extract each message's fields by
its type's layout, scale its prices and update the last bid and ask of its
series in sixteen tables. Every decoded message leaves as one 128-bit record
on one of two record ports. Software sets the layouts and scales, reads the
counters and inspects the tables through a 32-bit AHB-Lite slave port.

This document gives everything that is seen at the ports and registers. The
reference model in ``model/`` and the testbench in ``tb/`` are written from
it.

Ports
-----

All lane and record ports are synchronous to ``feed_clk``, and the AHB-Lite
port to ``fabric_clk``. The two clocks are asynchronous. An output that is
said to be valid, or set, at an edge changes at that edge, so it is first
sampled at the next edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``feed_clk``
     - in
     - 1
     - feed clock, 943 ps
   * - ``fabric_clk``
     - in
     - 1
     - fabric clock, 2.5 ns
   * - ``feed_rst_n``
     - in
     - 1
     - feed domain reset, active low, asynchronous at the port
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric domain reset, active low, asynchronous at the port
   * - ``lane{i}_valid``
     - in
     - 1
     - beat valid, lane i (0 to 3)
   * - ``lane{i}_start``
     - in
     - 1
     - first beat of a packet
   * - ``lane{i}_end``
     - in
     - 1
     - last beat of a packet
   * - ``lane{i}_byte_valid``
     - in
     - 8
     - valid bytes of the last beat
   * - ``lane{i}_data``
     - in
     - 64
     - beat data, byte 0 in bits 7:0
   * - ``lane{i}_ready``
     - out
     - 1
     - lane accepts a beat
   * - ``rec{p}_valid``
     - out
     - 1
     - record valid, port p (0, 1)
   * - ``rec{p}_data``
     - out
     - 128
     - record
   * - ``rec{p}_ready``
     - in
     - 1
     - record accepted
   * - ``ahb_hsel``
     - in
     - 1
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 17
     - scan chain inputs, bit 16 on ``fabric_clk``
   * - ``scan_out``
     - out
     - 17
     - scan chain outputs

``scan_en`` must be 0 in functional operation. Every chain shifts on the
rising edge of its clock while ``scan_en`` is 1.

Lane ports
----------

A beat is transferred at a rising edge of ``feed_clk`` where
``lane{i}_valid`` and ``lane{i}_ready`` are both 1. Byte k of the beat is
``lane{i}_data[8k+7:8k]``, and bytes are taken in order from byte 0. A
packet is a run of beats that begins with a beat with ``start`` set and ends
with a beat with ``end`` set (a one-beat packet has both). Every beat but
the last carries eight bytes, and ``byte_valid`` is read only on the last
beat, where the number of set bits gives the number of its bytes (0 to 8,
taken from byte 0 up). A packet holds at most 1,024 bytes.

``lane{i}_ready`` is 0 while the feed domain is in reset, while the tables
are being cleared after a feed reset, and while the lane's reassembly buffer
cannot take another beat. Once the buffer has space again, ``ready``
returns without any other action. ``ready`` does not depend on ``valid`` in
the same cycle.

Framing errors are handled as follows:

- A beat without ``start`` that arrives while no packet is open is
  discarded and counted in ``MALFORMED`` once for each such beat.
- A beat with ``start`` that arrives while a packet is open first closes
  the open packet after its last beat, as if that beat had carried ``end``
  with eight valid bytes.

Messages
--------

A packet is a run of byte-aligned messages. Each message begins with a
two-byte header:

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7:0
     - length L, in bytes, header included
   * - 1
     - 3:0
     - message type (0 to 15)
   * - 1
     - 7:4
     - reserved, ignored

The next message starts L bytes after this one. A message is decoded from
its 128-bit window, in which bit ``8k+j`` is bit j of message byte k.
Window bytes at or past L read as 0, so a field that lies past the end of a
message reads 0 in the bits beyond L.

A message is malformed when L is below 2 or above 16, when fewer than L
bytes of the packet remain, or when a single byte is left at the end of the
packet. The rest of the packet after a malformed message is dropped,
``MALFORMED`` of that lane is incremented once, and decoding resumes at the
next packet. Trailing bytes of a packet are dropped without error when
exactly 0 bytes are left, which is the normal end of a packet.

A message of a type whose enable bit in ``TYPE_ENABLE`` is 0 is dropped by
its header length and counted in ``DROPPED``. It produces no record. It is
dropped and counted in the cycle in which an enabled message in its place
would be passed to extraction and counted in ``DECODED``. The
length checks come first, so a message of a disabled type whose length is
malformed counts in ``MALFORMED`` and not in ``DROPPED``. From release 2.1
on, ``LAST_DROPPED`` also keeps the type of each lane's last dropped message
(see Last dropped type).

Layouts
-------

Each of the 16 types has a layout of eight field descriptors. Descriptor j
of a layout is bits ``16j+15:16j`` of its 128-bit layout word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - offset
     - bit offset of the field's bit 0 in the window
   * - 11:7
     - width
     - field width minus 1 (1 to 32 bits)
   * - 12
     - signed
     - 1: the value is sign-extended
   * - 15:13
     - role
     - what the field carries, below

.. list-table::
   :header-rows: 1

   * - Role
     - Name
     - Widest field
     - Record use
   * - 0
     - unused
     - any
     - the descriptor is ignored
   * - 1
     - series
     - 14
     - series index
   * - 2
     - code
     - 4
     - denominator code, selects ``SCALE[code]``
   * - 3
     - bid
     - 32
     - bid price or delta; its presence makes the message carry a bid
   * - 4
     - ask
     - 32
     - ask price or delta; its presence makes the message carry an ask
   * - 5
     - bid size
     - 20
     - bid size
   * - 6
     - ask size
     - 20
     - ask size
   * - 7
     - absolute
     - 1
     - 1: the message's prices replace the stored values

A field's value is ``window[offset + width - 1 : offset]``, extended to 32
bits with its sign bit when ``signed`` is 1 and with zeros otherwise, and
then cut to its record slot's width. A role that no descriptor carries reads
0. The commit of a layout is refused (ERROR, nothing changes) when a nonzero
role appears in more than one descriptor, when a field is wider than its
role allows, or when ``offset + width`` exceeds 128 for a descriptor whose
role is not 0. A descriptor with role 0 is never checked.

A message whose layout uses any descriptor at index EXTRACTORS (6) or above
takes two cycles in its lane's extractor, and every other message one.

Prices and tables
-----------------

The series index selects bank pair ``k = series[2:0]`` and word
``series[13:3]`` in it. Bid table k holds the last bid of every series of
bank k, and ask table k the last ask. Each table word is 39 bits: a 32-bit
value in bits 31:0 and seven check bits in bits 38:32.

The price of a side is ``scaled = (ext(field) * SCALE[code]) mod 2^32``,
where ``ext`` is the field's 32-bit extension and the scale is an unsigned
16-bit number. When the message's absolute flag is 0 the new value is
``(stored + scaled) mod 2^32``, and when it is 1 the new value is
``scaled``. Only the sides that the message carries are read and written.
Values are two's complement 32-bit numbers in the record.

Check bits
~~~~~~~~~~

The code is a Hsiao (39,32) single-error-correcting, double-error-detecting
code. Data bit i has the 7-bit column ``H[i]``, the i-th number of weight
three in increasing order:

.. code-block:: text

   i      0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15
   H[i]   07  0B  0D  0E  13  15  16  19  1A  1C  23  25  26  29  2A  2C
   i     16  17  18  19  20  21  22  23  24  25  26  27  28  29  30  31
   H[i]  31  32  34  38  43  45  46  49  4A  4C  51  52  54  58  61  62

Check bit j (word bit ``32+j``) is the XOR of the data bits i whose column
has bit j set. An encoded zero is the all-zero word. On a read, the syndrome
is the stored check bits XOR the check bits recomputed from the stored data:

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Outcome
   * - 0
     - clean
   * - one bit set
     - a check bit is wrong; the data is used as stored, and the read is
       corrected
   * - equal to ``H[i]``
     - data bit i is inverted, and the read is corrected
   * - any other value
     - uncorrectable; the data is used as stored, and the value is poisoned

A poisoned value stays poisoned through the add and through forwarding, and
its write-back stores the encoded new value with check bits 1 and 0
inverted, so that the next read finds it uncorrectable again (syndrome
``03``). A message with the absolute flag writes a clean encoded value and
clears the poison of each side it carries. Its sides are still read, so its
record can carry the corrected flag. Every other write-back stores the
clean encoding of the new value, so a corrected single error is removed
from the table. An update that takes its value by forwarding makes no read
and never sets the corrected flag.

After a feed reset the tables are cleared to encoded zero, one word per
cycle in every table at once, which takes 2,048 cycles. The lanes stay not
ready, and table window commands wait, until the clearing has ended.
``lane{i}_ready`` rises at the 2,051st ``feed_clk`` edge after
``feed_rst_n`` rises, one edge later when a synchronizer stage resolves
late.

Update order
~~~~~~~~~~~~

One arbiter serves each bank pair, and grants all the sides of one message
at the same edge. Updates of one series are applied in grant order, on both
sides alike, so a record's bid and ask are the values after the same
sequence of updates. Each lane's messages are granted in the lane's message
order. Between lanes on one bank pair the order is free, with two rules:

- A request that has waited 8 cycles or more for a grant blocks every newer
  grant on its bank pair until it is granted. Every request is therefore
  granted at most 17 cycles after it reaches the arbiter, with four lanes
  and the table window contending. Requests that reach the arbiter in the
  same cycle rank lane 0 first and the table window last.
  Seen at the record port, a record that the rule under Records sets at the
  14th edge at most, and whose only other contention is in its bank pair's
  arbiter, is valid at most 31 cycles after the edge that captured its last
  beat (those 14, 16 more cycles of waiting and one cycle of the port
  alternating).
- A run of updates to one series is granted one per cycle, because an
  update whose word was granted one or two cycles before needs no table
  read and takes the newer value by forwarding.

Each table takes one access per cycle. An update that needs a read reads
its table at its grant. A write-back that meets a read waits in a queue of
four words for that table, and every later read of the word, by an update
or the window, sees the queued value. A write-back of a word that is
already queued replaces the queued copy, and a write-back that goes to the
table at once, in a cycle without a read, drops it. A queued word is
written in a cycle in which its table has neither a read, nor a due
write-back, nor a window write waiting, and which does not follow a window
write. The order in which queued words are written is free. A window write
drops the queued copy of its word. An update that needs a read is refused
only in a cycle in which its table's queue is full and a write-back is due
on it (the window keeps its own rule, see Table window).

So a lane alone is granted one message per cycle except where its messages
keep one bank pair busy with a read and a write-back each. Messages that
each read a new word of one bank pair, sent back to back, are granted seven
in a row and then three in every six cycles, 0.5 messages per cycle. This is
a limit of the single-port tables.

Records
-------

A record is transferred at a rising edge of ``feed_clk`` where
``rec{p}_valid`` and ``rec{p}_ready`` are both 1. Once ``rec{p}_valid`` is
1, it stays 1 and ``rec{p}_data`` holds still until the record is
transferred. Record port p
carries the records of lanes 2p and 2p+1, each lane's records in its message
order. When both lanes have a record, the port alternates between them.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - bid valid
     - the message carried a bid
   * - 1
     - ask valid
     - the message carried an ask
   * - 2
     - corrected
     - a table read for this record corrected a single error
   * - 3
     - poisoned
     - a side's new value is poisoned
   * - 5:4
     - lane
     - the lane that received the message
   * - 9:6
     - type
     - message type
   * - 23:10
     - series
     - series index
   * - 55:24
     - bid
     - new last bid, 0 when bid valid is 0
   * - 87:56
     - ask
     - new last ask, 0 when ask valid is 0
   * - 107:88
     - bid size
     - bid size field
   * - 127:108
     - ask size
     - ask size field

A message that carries neither a bid nor an ask still gives a record, with
both valid bits 0, and reads no table.

Without contention and with the record port ready, ``rec{p}_valid`` is set
at the 11th ``feed_clk`` edge after the edge that captured the last beat of
the record's message, so it is first sampled 1 at the 12th. It is set one
edge later for each cycle in which the message waits for its lane's
extractor, which takes the lane's messages in order, one a cycle and two for
a message that uses a descriptor at index EXTRACTORS or above, and one edge
later again when the message takes two cycles itself. A record of a beat
that finds the extractor free and whose messages take one cycle each is set
at the 14th edge at most.

Order between lanes
~~~~~~~~~~~~~~~~~~~

Each lane's records leave in its message order, but records of different
lanes have no order among them, also when they carry one series. Each port
waits for its own ``rec{p}_ready``, and the two lanes of a port take turns,
so a record can leave before the record of an older update from another
lane. For example, lanes 0 and 2 update one series, lane 0 first, while
``rec0_ready`` is low. Lane 0's record waits on port 0, and lane 2's record,
whose prices already include lane 0's update, leaves on port 1 first.

Of two records of one series, the newer is the one whose update was granted
later (see Update order), and nothing in a record shows which that is. Its
128 bits are the flags, lane, type, series, prices and sizes of the record
table above, with no sequence number or time stamp. The lane field gives no
order between lanes, and a new price that adds a delta does not show which
updates came before it. The newest value of a series can be known in two
ways only. When every message of the series arrives on one lane, that lane's
last record carries it. Otherwise a table window read gives it, because the
read sees every update granted before it (see Table window).

AHB-Lite port
-------------

The port is an AHB-Lite slave. A transfer is taken at a rising edge of
``fabric_clk`` where ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
1 (NONSEQ or SEQ). The slave handles one transfer at a time and holds
``ahb_hreadyout`` low during the data phase until the transfer is done.
A transfer to ``STATUS`` is done at once, with no wait state.
IDLE and BUSY transfers get a zero-wait OKAY. Every transfer whose
``ahb_hsize`` is not 2 (a 32-bit word), or whose ``ahb_haddr[1:0]`` is not
0, ends with a two-cycle ERROR response and changes nothing. So does a
transfer to an address that the map does not list, and a refused layout
commit. Writes to read-only registers are ignored with OKAY, and write-only
registers read 0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4F4644BM
     - block identity and revision, B the base and M the metal revision
       (see Identity)
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - bit 0: 1 clears every counter; bit 1: 1 clears both error logs
       (1.1)
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0x1
     - bit 0: a feed reset has occurred (sticky, fabric side)
   * - 0x00C
     - ``FEED_STATUS``
     - RO
     - 0
     - bit 0: table clearing has ended
   * - 0x010 to 0x01C
     - ``STAGE[0..3]``
     - RW
     - 0
     - layout staging word, ``STAGE[w]`` is bits ``32w+31:32w``
   * - 0x020
     - ``COMMIT``
     - WO
     -
     - bits 3:0: copies the staging word to that type's layout
   * - 0x024
     - ``TYPE_ENABLE``
     - RW
     - 0
     - bit t enables type t
   * - 0x040 to 0x07C
     - ``SCALE[0..15]``
     - RW
     - 0
     - bits 15:0: scale of denominator code c at ``0x040 + 4c``
   * - 0x080 to 0x08C
     - ``DECODED[0..3]``
     - RO
     - 0
     - messages of lane i passed to extraction
   * - 0x090 to 0x09C
     - ``DROPPED[0..3]``
     - RO
     - 0
     - messages of lane i dropped by a disabled type
   * - 0x0A0 to 0x0AC
     - ``MALFORMED[0..3]``
     - RO
     - 0
     - malformed messages and discarded beats of lane i
   * - 0x0B0, 0x0B4
     - ``RECORDS[0..1]``
     - RO
     - 0
     - records transferred on port p
   * - 0x0B8
     - ``CORRECTED``
     - RO
     - 0
     - records transferred with the corrected flag
   * - 0x0BC
     - ``POISONED``
     - RO
     - 0
     - records transferred with the poisoned flag
   * - 0x0C0
     - ``TWIN_ADDR``
     - RW
     - 0
     - bits 10:0 word, bits 14:11 table (0 to 7 bid table k, 8 to 15 ask
       table k-8)
   * - 0x0C4
     - ``TWIN_WDATA_LO``
     - RW
     - 0
     - word bits 31:0 to write
   * - 0x0C8
     - ``TWIN_WDATA_HI``
     - RW
     - 0
     - bits 6:0: word bits 38:32 to write
   * - 0x0CC
     - ``TWIN_CMD``
     - WO
     -
     - 1 reads, 2 writes the word at ``TWIN_ADDR``; any other value of the
       whole word gives ERROR
   * - 0x0D0
     - ``TWIN_RDATA_LO``
     - RO
     - 0
     - word bits 31:0 of the last window read
   * - 0x0D4
     - ``TWIN_RDATA_HI``
     - RO
     - 0
     - bits 6:0: word bits 38:32 of the last window read
   * - 0x0D8
     - ``ERR_POISONED``
     - RO
     - 0
     - first uncorrectable update read since the last clear (1.1, see
       Table error log)
   * - 0x0DC
     - ``ERR_CORRECTED``
     - RO
     - 0
     - first corrected update read since the last clear (1.1, see Table
       error log)
   * - 0x0E0
     - ``LAST_DROPPED``
     - RO
     - 0
     - type of each lane's last message dropped by a disabled type (2.1,
       see Last dropped type)
   * - 0x100 to 0x1FC
     - ``LAYOUT[t][w]``
     - RO
     - 0
     - word w of type t's layout at ``0x100 + 16t + 4w``

Register bits that the table does not name read 0 and ignore writes.
Counters are 32 bits and wrap. When a clear and an event fall in the same
feed cycle, the clear wins and the counter reads 0 afterwards.

Every register except ``STATUS`` sits in the feed domain and is reached
through the bridge. A layout commit copies all 128 bits in one feed cycle,
so every message uses the old or the new layout whole: a message that
reaches its layout lookup at or after that cycle uses the new one. A scale
write likewise takes effect for every message whose scale lookup is at or
after the write's feed cycle. A type enable change takes effect at the
message's header in the framer.

Table window
~~~~~~~~~~~~

A write to ``TWIN_CMD`` holds ``ahb_hreadyout`` low until the table access
is done. A read copies the raw 39-bit word to ``TWIN_RDATA``, and a write
stores ``TWIN_WDATA`` raw, check bits included, so software and tests can
plant errors. A window access waits until the table clearing after a feed
reset has ended. It is granted by its bank pair's arbiter only when that
bank has had no update granted in the three cycles before, so it is
ordered with the updates: a window read sees every update granted before
it, and an update granted after a window write reads the written word.
The window takes part in the aging rule of the arbiter.

Table error log
~~~~~~~~~~~~~~~

Release 1.1 adds two read-only registers that tell software where table
errors happen, so that it knows which series to rewrite through the table
window. ``ERR_POISONED`` holds the first update read since its last clear
whose syndrome was uncorrectable, and ``ERR_CORRECTED`` the first whose
syndrome was corrected (a check bit or a data bit, see Check bits). Both
have the same fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - valid
     - 1: the log holds an entry
   * - 14
     - side
     - 0 bid table, 1 ask table
   * - 13:0
     - series
     - series index of the word read: ``word * 8 + k`` for a word of bank
       k

Bits 30:15 read 0, and every field reads 0 while valid is 0. The side and
the series together name the table and word as ``TWIN_ADDR`` does: table
``8 * side + series[2:0]``, word ``series[13:3]``.

Which reads are logged:

- Only update reads are logged, one for each side that an update reads
  from its table. An update with the absolute flag still reads its sides
  (see Check bits), so its reads are logged too, although its record
  carries no poisoned flag.
- A window read returns the raw word and is never logged. Neither are the
  table clearing after a feed reset and the write-back of a result.
- An update that takes its value by forwarding makes no read, so it is not
  logged, even when the forwarded value is poisoned and its record carries
  the poisoned flag. ``POISONED`` can therefore count records while
  ``ERR_POISONED`` stays empty. An update with the absolute flag whose word
  was granted one or two cycles before is forwarded like any other and makes
  no read either.
- Window accesses never take part in forwarding. The first update granted
  after a window write reads the stored word, so an error planted through
  the window is logged at that update's read.
- A series whose word is stored poisoned (check bits 1 and 0 inverted, see
  Check bits) reads syndrome 03 at every later update read, so each such
  read is a new event. An empty ``ERR_POISONED`` logs it again; a full one
  keeps its older entry. A read of the same word by an absolute update is
  logged as well, and the word is clean after its write-back. Note that a
  poisoned word that takes one more bit error can read an odd syndrome,
  which the code takes for a single error: that read is logged in
  ``ERR_CORRECTED`` and its record carries the corrected flag, although the
  value is wrong. Software should treat a corrected entry for a series that
  it knows to be poisoned as suspect.

A log keeps its entry until it is cleared: later events leave it as it
is, and reading it does not clear it. Several tables can report an event of
one kind at the same edge: each lane has at most one update granted per
cycle, so up to eight, one for each side of four lanes' updates. An empty
log, or one being cleared at that edge, then takes the one of the lowest
table number as ``TWIN_ADDR`` counts tables: bid tables 0 to 7 first, in
bank order, then ask tables 8 to 15.

A write of ``CTRL`` with bit 1 set clears both logs at the feed edge X at
which the feed domain carries the write out (the edge at which its
counters clear for bit 0); either bit may be written alone. An event whose
entry would be loaded at edge X (an update read at X-3) is kept, so the
log holds that event after the clear, while an entry loaded at X-1 or
earlier is cleared, and an event loaded at X+1 is logged as usual. This
differs on purpose from the counters, where the clear wins, so that no
error after a clear is lost. The clear reaches the feed domain through the
bridge, so its edge is not seen at the ports. A feed reset clears both
logs, and a fabric reset alone does not touch them.

Timing: an update whose table read is at feed edge G is in the log from
edge G+3. Its record is valid on its port at edge G+3 at the earliest, so
the log holds the event no later than the feed cycle in which the record
that carries the flag is first presented on its port, and earlier when the
record waits. A register read is sampled in the feed domain when the
bridge carries it out, at least two ``feed_clk`` edges after its address
phase. So a read of the log whose address phase follows the first cycle in
which that record was valid returns the event, if it was the log's first.

Release 1.0 lists neither register: a transfer to 0x0D8 or 0x0DC ends with
ERROR there, as any address that its map does not list, and 1.0 ignores
``CTRL`` bit 1 like any unnamed bit. ``ID`` reads the same in 1.0 and 1.1,
so software tells those two apart by the response at 0x0D8. An ERROR there
also comes from a feed domain in reset, so the probe is made between two
checks that no feed reset came: write 1 to ``STATUS`` bit 0 to clear it,
read ``FEED_STATUS`` (OKAY, bit 0 set), probe 0x0D8, and read ``STATUS``
again. The probe holds only if that bit is still 0. Release 2.0 has the log
in its base layers and tells itself apart by ``ID`` (see Identity).

Last dropped type
~~~~~~~~~~~~~~~~~

``DROPPED[i]`` counts the messages that lane i drops because their type is
disabled, but not which type they had. Release 2.1 adds ``LAST_DROPPED``,
which keeps for each lane the type of the last such message, so that
software can find a new type on a feed without enabling the types one by
one:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4i+3:4i (i = 0 to 3)
     - ``TYPE[i]``
     - the type (header bits 11:8) of the last message that lane i dropped
       by a disabled type since the last clear, 0 if it dropped none
   * - 16+i (i = 0 to 3)
     - ``SEEN[i]``
     - 1 when lane i has dropped a message by a disabled type since the
       last clear, so that type 0 can be told from none
   * - 31:20
     - 0
     -

The register is loaded in the feed cycle in which ``DROPPED[i]`` counts the
drop. So when a read of ``DROPPED[i]`` returns a new count, a later read of
``LAST_DROPPED`` returns ``TYPE[i]`` and ``SEEN[i]`` of that message or of
a later one. A lane decides at most one message a cycle, so it drops at
most one. When all four lanes drop in
one cycle, each lane's field takes its own message's type. Only drops by a
disabled type are kept: a message of an enabled type, a malformed message
(counted in ``MALFORMED``, even when its type is disabled) and trailing
bytes never change the register.

The register clears with the counters. A write of 1 to ``CTRL`` bit 0
clears every field, and when that clear and a drop fall in the same feed
cycle, the clear wins and the field reads 0 afterwards, as the counter
does. ``CTRL`` bit 1 (the error logs' clear) leaves it alone. A feed reset
clears it, so its first read after a feed reset ends returns 0 unless a
lane has dropped a message since, and a fabric reset alone does not touch
it. A write to ``LAST_DROPPED`` ends with OKAY and changes nothing.

Release 2.0 and earlier do not list the address: a transfer to 0x0E0 ends
with ERROR there, as any address that the map does not list. Software tells
2.1 and later apart by ``ID`` (0x4F464421 in 2.1, 0x4F464430 in 3.0, see
Identity).

Identity
~~~~~~~~

``ID`` names the block and its revision:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:8
     - name
     - 0x4F4644, "OFD" in ASCII
   * - 7:4
     - base revision
     - the revision of the base layers, 2 in releases 2.0 and 2.1, 3 from
       release 3.0 on
   * - 3:0
     - metal revision
     - the revision of the metal layers within one base revision, 0 for
       its first tape-out

The release is the two revision fields read as ``base.metal``:

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - Note
   * - 1.0
     - 0x4F464401
     - before the revision fields; 1.0 and 1.1 read the same value
   * - 1.1
     - 0x4F464401
     - an ECO on 1.0's layout, which kept 1.0's value
   * - 2.0
     - 0x4F464420
     - base revision 2, metal revision 0
   * - 2.1
     - 0x4F464421
     - a metal-only change on 2.0's base layers that adds ``LAST_DROPPED``,
       metal revision 1
   * - 3.0
     - 0x4F464430
     - base revision 3, metal revision 0, with the function of 2.1

A metal-only revision raises the metal revision, and only a new base-layer revision changes bits 7:4. Software
that finds a base revision of 0 reads the low byte 0x01 as "1.0 or 1.1" and
tells those two apart by the response at 0x0D8. ``ID`` is constant: every
read that the feed domain serves returns the same value, before and after
either reset, and writes to it end with OKAY and change nothing, as for the
other read-only registers. Like every feed-domain register, it is not read
while the feed domain is in reset: such a read ends with ERROR (see Resets).

Resets
------

Each reset is asynchronous at its port, synchronized by two stages into its
domain and used there as a synchronous reset, so its clock must run while it
is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``feed_rst_n``
     - 16 ``feed_clk`` cycles and 4 ``fabric_clk`` cycles
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles and 8 ``feed_clk`` cycles

A feed reset alone clears every feed-domain register: layouts, scales,
``TYPE_ENABLE``, counters, error logs (1.1), ``LAST_DROPPED`` (2.1), window registers, the lanes, the crossbar and the
merger. Packets, messages and records in flight are lost. The tables are
cleared afterwards as described above. The feed domain is in reset from the
fourth ``feed_clk`` edge after ``feed_rst_n`` falls (two synchronizer
stages, one stage that resolves late and the cleared register) until the
rise. While the feed domain is in reset,
``lane{i}_ready`` and ``rec{p}_valid`` are 0, every AHB-Lite transfer ends
with a two-cycle ERROR response and changes nothing, and ``STATUS`` bit 0 is
set. A transfer already in flight when a feed reset begins ends with OKAY if
the feed domain answered it first, and with ERROR otherwise. Whatever it
wrote is cleared by the reset. A write of 1 to ``STATUS`` bit 0 that meets a
feed reset leaves the bit set. So may a write whose address phase falls less
than 4 ``fabric_clk`` cycles after the third ``feed_clk`` edge following the
rise of ``feed_rst_n``.

A fabric reset alone clears the AHB-Lite slave and ``STATUS`` (to 0x1). It
does not touch any feed-domain register. While the fabric domain is in
reset, from the fourth ``fabric_clk`` edge after ``fabric_rst_n`` falls,
``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and no transfer is taken.
A transfer in its data phase when ``fabric_rst_n`` falls ends by that
fourth edge with OKAY and undefined read data. The master is reset with the
port and discards that response.
A transfer that the reset cuts is carried out whole in the feed domain or
not at all. A register write is never carried out after the reset has ended.
A ``TWIN_CMD`` that the feed domain has already taken still makes its table
access when the window is granted, which can be after the reset has ended.

With both resets together, the outcome is that of each alone.

The first AHB-Lite address phase may be presented at the fourth rising edge
of ``fabric_clk`` after ``fabric_rst_n`` rises, and not earlier. The edge
count includes one edge for a synchronizer stage that resolves late. After a
feed reset alone, a transfer whose address phase falls at least 4
``fabric_clk`` cycles after the third ``feed_clk`` edge following the rise
of ``feed_rst_n`` is served; an earlier one may end with ERROR. After a feed
reset, the lanes become ready once the table clearing has ended (see
Prices and tables), and a beat may be presented in the first cycle in which
``lane{i}_ready`` is 1.
