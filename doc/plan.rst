Mazurka-OFD plan
================

Mazurka-OFD is the options quote-feed decoder of the feed-handler ASIC. Four
lanes take packets from the packet engine, cut them into messages, extract
each message's fields by its type's layout and scale its prices. Sixteen
table banks then update the last bid and ask of each series, and a merger
sends the decoded quotes out on two record ports. The block runs on the
feed clock at 1.06 GHz (943 ps) in ASAP7 and is hardened as one flat level,
``mazurka_ofd``, of 20 SRAM macros and about 96,000 placed cells (96,142
after the ECO of run 010). That is 1.9 times the first estimate of 50,000,
and the size section below shows where the difference lies. The block is not
partitioned, because the lanes share the crossbar and the tables, and a
partition edge would cut the longest paths.

What is seen at the ports and registers is in the interface document. This
plan covers how the block is built.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Drives
   * - feed
     - ``feed_clk``
     - 0.943 ns
     - 10 ns
     - everything but the AHB-Lite front end
   * - fabric
     - ``fabric_clk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave and the fabric side of the bridge

The clocks are asynchronous in both modes. The only crossings are the
AHB-Lite bridge and the reset state that each domain shows the other.

``feed_rst_n`` and ``fabric_rst_n`` are synchronized by two stages
(``ofd_reset_sync``) and used as synchronous resets, because ASAP7 has no
scan flop with an asynchronous reset. Every clock gate (``ofd_clock_gate``)
opens while its domain is in reset, so gated registers see the edges that
clear them. Data registers whose contents are qualified by a valid bit
that is reset carry no reset of their own.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and
both clocks run at 10 ns. Every register is scanned and every clock gate
takes ``scan_en`` on its test enable. There are 16 chains on ``feed_clk``
and one on ``fabric_clk``, and no chain mixes clocks. The chains are
stitched by location after the first global placement.

Pipeline
--------

Without contention a record leaves 11 cycles after its last beat is
captured, against the 14 that the specification allows. Stage n ends at
edge n, counted from the edge that captures the beat.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Register at its end
     - Work in the stage
   * - 1 IN
     - framer
     - input register
     - lane port capture
   * - 2 BW
     - framer
     - ring write
     - write the beat into the reassembly buffer
   * - 3 BR
     - framer
     - ring read address
     - choose the next word
   * - 4 WIN
     - framer
     - window
     - read data, byte alignment, header length and type
   * - 5 LAY
     - extractor
     - field descriptors
     - layout lookup by type (the table is in the configuration)
   * - 6 EXT
     - extractor
     - fields
     - EXTRACTORS field shifts, masks and sign extensions
   * - 7 MUL1
     - price scaler
     - partial products
     - scale lookup, partial products
   * - 8 MUL2
     - price scaler
     - lane request
     - scaled bid and ask, bank and word
   * - 9 XBAR
     - crossbar
     - SRAM input latch
     - bank-pair arbitration, request travels to the table
   * - 10 ECC
     - update unit
     - corrected value
     - SRAM data out and SEC-DED correction
   * - 11 ADD
     - update unit
     - result
     - forwarding select and 32-bit add
   * - 12 RET
     - merger
     - record register
     - result returns, merger joins, port

The tables are single-port. An update granted at edge G reads its word at
G, has its corrected value at G+1 and its result at G+2, and writes back at
G+3. Reads have the port first. When a read meets a due write-back, the
write-back goes into a queue of four words in the update unit, and a queued
word is written in a later cycle that has neither a read nor a due
write-back. A write-back whose word is already queued replaces the queued
copy, and one written straight to the table drops it. A read of a queued
word takes the queued word in place of the table's, so the table behaves as
if every write-back had been done at G+3. The crossbar refuses a read only
in a cycle in which the bank's queue is full and a write-back is due.

The update unit keeps the result register and a second register that holds
each result one cycle longer, and forwards the newer of the updates granted
at G-1 and G-2 to the same word. The crossbar finds these matches from the
words it granted and passes them to the unit with the grant. An update
whose word matches one granted at G-1 or G-2 needs no read and takes its
value by forwarding.

A table serves one read and one write-back per update that reads it, so a
run of updates that each read a new word of one bank pair can only be
granted one every two cycles once the queue is full. The queue gains a word
in each cycle in which the bank has both a read and a due write-back, and
loses one in each cycle in which it has neither. A lone lane that sends
such a run back to back is granted seven messages in a row and then three in
every six cycles (0.500 records per cycle), which misses the one message per
cycle of the specification. With random series the queue is rarely full,
and a lane alone gives one record per cycle (r2). The depth of four comes
from a model of the arbiter's rule for a lone lane (``model/queue_depth.py
--messages 1000000 --seed 2``), which refuses 125,323 reads of a million
random messages without a queue, 613 with two words, 99 with three and 17
with four.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Job
   * - Framer
     - ``ofd_framer``, ``ofd_reasm_ram``
     - 4
     - writes beats into a ``fakeregfile_128x64`` ring, finds message
       boundaries, builds the byte-aligned 128-bit window
   * - Extractor
     - ``ofd_extractor``, ``ofd_field_extract``
     - 4, with EXTRACTORS field units each
     - extracts the fields in parallel, a second cycle for descriptors at
       EXTRACTORS and above
   * - Price scaler
     - ``ofd_price_scale``
     - 4
     - multiplies the bid and ask fields by the scale, two stages
   * - Crossbar
     - ``ofd_xbar``
     - 1
     - one arbiter per bank pair with the queue-full refusal and aging,
       the table window, request and return paths
   * - Update unit
     - ``ofd_bank_update``, ``ofd_table_ram``, ``ofd_secded_enc``,
       ``ofd_secded_dec``
     - 16
     - reads the table, corrects, adds with forwarding, encodes and writes
       back through the write-back queue; clears the table after reset
   * - Merger
     - ``ofd_merger``
     - 1
     - keeps each lane's messages in a ring until their records leave,
       presents the request heads, two lanes onto each record port, holds
       the lanes
   * - Configuration
     - ``ofd_config``, ``ofd_ahb_slave``, ``ofd_ahb_bridge``
     - 1
     - layout table and lookup, scales and lookup, counters, status and the
       table window, behind AHB-Lite
   * - Wrappers
     - ``ofd_clock_gate``, ``ofd_sync``, ``ofd_reset_sync``
     - many
     - the ICG, the two-stage synchronizer and the reset synchronizer

The top is ``mazurka_ofd``, with the parameter EXTRACTORS (default 6,
accepted from 4 to 8).

Signals between units
~~~~~~~~~~~~~~~~~~~~~

Every signal below is in the feed domain and is a register output at its
source, unless it is marked as a lookup. ``feed_rst`` is the synchronized
feed reset, active high.

.. list-table::
   :header-rows: 1

   * - Signal (per lane i unless noted)
     - From
     - To
     - Meaning
   * - ``msg_valid``, ``msg_type[3:0]``, ``msg_series[13:0]``,
       ``msg_has_bid``, ``msg_has_ask``, ``msg_absolute``,
       ``msg_bid[31:0]``, ``msg_ask[31:0]``, ``msg_bid_size[19:0]``,
       ``msg_ask_size[19:0]``
     - price scaler
     - merger
     - one decoded message (the lane request of stage 8); prices are
       already scaled
   * - ``lane_hold``
     - merger
     - framer
     - when 1 at an edge, the framer issues no new window at that edge
   * - ``lay_type[3:0]``
     - extractor
     - configuration
     - type whose layout is looked up
   * - ``lay_desc[127:0]``
     - configuration (lookup)
     - extractor
     - that type's layout, a mux of the layout table
   * - ``scale_code[3:0]``
     - extractor
     - configuration
     - denominator code of the message in stage 6
   * - ``scale_value[15:0]``
     - configuration (lookup)
     - price scaler
     - ``SCALE[scale_code]``
   * - ``type_enable[15:0]``
     - configuration
     - framers
     - type enables
   * - ``ev_decoded``, ``ev_dropped``, ``ev_malformed``
     - framer
     - configuration
     - one-cycle counter events
   * - ``ev_record[1:0]``, ``ev_corrected[1:0]``, ``ev_poisoned[1:0]``
     - merger (per port)
     - configuration
     - a record transferred, with its flags
   * - ``twin_req``, ``twin_write``, ``twin_table[3:0]``,
       ``twin_addr[10:0]``, ``twin_wdata[38:0]``
     - configuration
     - crossbar
     - table window request, held until ``twin_ack``
   * - ``twin_ack``, ``twin_rdata[38:0]``
     - crossbar
     - configuration
     - one-cycle pulse when the access is done, with the read word
   * - ``init_done``
     - crossbar (from the update units)
     - framers, configuration
     - the table clearing after reset has ended

Signals inside a lane
~~~~~~~~~~~~~~~~~~~~~

The framer, extractor and price scaler of a lane are joined by the signals
below, and each of them is a register output. The top takes ``scale_code``
from a port of the price scaler, where it is the extractor's code register
(``fld_code``) passed straight through.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``win_valid``, ``win_type[3:0]``, ``win_data[127:0]``
     - framer
     - extractor
     - the window of stage 4, with the bytes at or past the length already 0
   * - ``ext_stall``
     - extractor
     - framer
     - 1 during the first EXT cycle of a two-cycle message, while the window
       and layout registers hold and the framer issues no window
   * - ``fld_valid``, ``fld_type[3:0]``, ``fld_series[13:0]``,
       ``fld_code[3:0]``, ``fld_has_bid``, ``fld_has_ask``,
       ``fld_absolute``, ``fld_bid[31:0]``, ``fld_ask[31:0]``,
       ``fld_bid_size[19:0]``, ``fld_ask_size[19:0]``
     - extractor
     - price scaler
     - the fields of stage 6, each cut to its record slot

A window sits in one register per stage from the window register to
``msg_valid``, and a stall only holds them. When ``lane_hold`` rises, at
most 5 messages are therefore valid at ``msg_valid`` from the first cycle in
which it reads 1, including the one that is valid in that cycle.

Table side
----------

The crossbar, the sixteen update units and the merger form the back half of
the pipeline, from the lane request of stage 8 to the record register of
stage 12. Each lane keeps its messages in one ring of 9 slots in the merger,
in message order, from ``msg_valid`` until the record is taken. A slot holds
the record fields (type, series, sides and sizes) and a payload word. The
payload carries the absolute flag and both prices until the grant, and the
returned result with its flags after it. The merger presents the oldest
ungranted message of each lane to the crossbar as the lane's request head,
and the crossbar answers with ``lane_grant``. A message with neither side
still goes through the crossbar in order and is granted without a bank, so
every record leaves with the same latency and every slot gets exactly one
result.

Arbitration
~~~~~~~~~~~

When no stored message of a lane waits for a grant, the arriving message is
the lane's head in the same cycle, so an uncontended message is granted at
edge 9. It is written into its slot all the same, because the merger needs
its fields for the record. Each pair arbiter takes the heads that target its
pair and the table window, and grants one of them round-robin. A head is
eligible when, for each side it carries, its word matches the update
granted on that bank at G-1 or G-2, or the bank's queue is not full, or no
write-back is due at G (no grant at G-3). The crossbar keeps the granted
words of the last two cycles for each pair and a grant bit per bank for the
last three, and each update unit reports whether its queue is full. The
window is eligible once ``init_done`` is set and its bank has had no update
granted in the three cycles before. It does not wait for the queue: a window
read sees queued words as an update read does, and a window write drops the
queued copy of its word in the next cycle, in which nothing is drained.

Each requester has a wait counter that counts the cycles it is presented
without a grant. There are no result credits: a result always has room,
because it returns to the slot that its message already holds, so every
cycle that a lane presents its head counts as waiting. When any requester
on a pair has waited 8 cycles, it blocks every newer requester on that pair,
and ties rank lane 0 first and the window last. The worst case is the window
behind three aged reads that arrived with it, while a forwarded run on the
fourth lane writes back in every cycle and the bank's queue is full. The
run's last three write-backs are due in the three cycles after the block
starts, so the reads are granted 3, 4 and 5 cycles after it, and the window
must then see three cycles without an update, so it is granted 9 cycles
after it aged, 17 in all. The unit bench of the crossbar and tables
(``make test-queue``) builds this case and reads exactly 17 cycles for the
window, and 16 for lane 0 when it arrives one cycle after the others, which
gives the 31 cycles at the record port.

Ring and hold
~~~~~~~~~~~~~

The framer, extractor and price scaler cannot be stalled from the back, so
the merger counts every message of the lane from the framer's window
register on. ``in_front`` counts the windows that have entered the extractor
(an edge where ``win_valid`` is 1 and ``ext_stall`` is 0) and not yet left
``msg_valid``. Every such window reaches ``msg_valid`` exactly once, so the
count is exact, also across the extractor's second pass. In each cycle the
merger forms

   committed = occupied slots + ``in_front`` + ``win_valid`` + (1 while
   ``lane_hold`` is 0) - (1 when a record of the lane is taken at this edge)

and registers ``lane_hold`` as committed >= 9. The term for a low
``lane_hold`` is the window that the framer may still issue at this edge,
and the hold registered now stops only the edge after it. With these two
windows the ring can never overflow, and the lane is held only when it
really would. The record taken at this edge can be counted because it comes
from the short port logic, not from the arbiters. An assertion in the merger
fails if a message ever arrives at a full ring.

The depth follows from a lane running alone at one record per cycle. A
window issued at edge E is in the window register after E, at ``msg_valid``
after E+4, granted at E+5 and taken into the record register at E+8, so it
is counted for 8 cycles and 8 messages are always counted. With the window
that may follow at this edge and the record taken at it, committed is also
8, so the hold stays low with 9 slots and leaves gaps in the run with 8. We
checked both limits on the testbench: with 8 slots r2 fails its
one-record-per-cycle check, and without the term for the window in flight
the assertion fails in r1 and malformed.

.. list-table::
   :header-rows: 1

   * - Ring part
     - Bits
     - Contents
     - Written
   * - fields
     - 60
     - type, series, sides, bid and ask sizes
     - at ``msg_valid``
   * - payload
     - 66
     - absolute flag and prices, then result, corrected and poisoned
     - at ``msg_valid``, then at ``ret_valid``

The ring has a write, a result and a read pointer and the counts of its
occupied slots, its ungranted messages and its stored results. The grant
pointer is one-hot, because its mux lies on the arbiter path. A result slot
always holds a granted message and the write slot is always free, so the
prices and a result never meet in one slot at one edge.

Return path
~~~~~~~~~~~

The crossbar keeps, per lane, the pair and sides of each grant for three
edges and selects the result registers of that pair after G+2. Sides that
the message does not carry read 0 and contribute no flags. The merger writes
each result into the slot at its result pointer. A record is ready when the
head slot has a stored result or its result arrives in this cycle, and the
arriving result goes straight into the record register at G+3 when none is
stored. Each port alternates when both of its lanes are ready. The upper
lane bit of a record is the port number, so it is not stored.

The window is acknowledged at G+1 for reads and writes alike. The crossbar
registers ``twin_ack`` at the grant edge G, and at G+1 the configuration
takes the raw word of a read straight from the table output, which still
shows the word read at G, so the crossbar keeps no copy of it. The crossbar
also runs the clearing counter, which writes encoded zero to one word of
every table per cycle from reset until ``init_done``.

Signals on the table side
~~~~~~~~~~~~~~~~~~~~~~~~~

These signals stay between the lanes, the crossbar, the update units and the
merger. Bank index b is 0 to 7 for bid bank k and 8 to 15 for ask bank k, as
in ``TWIN_ADDR``. The request path is not registered at the crossbar because
the table's input latch is the stage 9 register.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Timing
     - Meaning
   * - ``win_valid``, ``ext_stall`` (per lane)
     - framer, extractor
     - merger
     - register
     - a window entering the extractor, for the lane's count
   * - ``head_valid``, ``head_series``, ``head_has_bid``, ``head_has_ask``,
       ``head_absolute``, ``head_bid``, ``head_ask`` (per lane)
     - merger
     - crossbar
     - from the ring and ``msg_valid``
     - the lane's oldest ungranted message
   * - ``lane_grant`` (per lane)
     - crossbar
     - merger
     - before edge G, from the pair arbiters
     - the head is granted
   * - ``bank_grant``, ``bank_word``, ``bank_match_newer``,
       ``bank_match_older``, ``bank_absolute``, ``bank_delta`` (per bank)
     - crossbar
     - update unit
     - before edge G, from the pair arbiter
     - an update, its word, a match with the grant at G-1 or G-2, and its
       price
   * - ``bank_win_read``, ``bank_win_write`` (per bank), ``bank_win_wdata``
     - crossbar
     - update unit
     - before edge G
     - a window access and its raw word
   * - ``bank_clear_valid``, ``bank_clear_word``
     - crossbar
     - all update units
     - register
     - the word being cleared
   * - ``bank_result``, ``bank_result_poisoned``, ``bank_result_corrected``
       (per bank)
     - update unit
     - crossbar
     - register, after edge G+2
     - the result register
   * - ``bank_ram_rdata`` (per bank)
     - update unit
     - crossbar
     - table output, after edge G
     - the raw word, for window reads
   * - ``ret_valid``, ``ret_bid``, ``ret_ask``, ``ret_corrected``,
       ``ret_poisoned`` (per lane)
     - crossbar
     - merger
     - after edge G+2, a mux of the result registers
     - a lane's result

Size and throughput
~~~~~~~~~~~~~~~~~~~

A synthesis of each module alone at 943 ps, with the slow libraries, 100 ps
of input and output delay and without the top's wires, gives these counts.
The earlier design kept a request queue of 10 entries in the crossbar, and a
field queue of 14 and a result queue of 6 in the merger, each with 7 entries
of headroom for the hold.

.. list-table::
   :header-rows: 1

   * - Module
     - Registers
     - Cells
     - With the earlier queues
   * - ``ofd_merger``
     - 4,948
     - 12,843
     - 5,406 registers, 8,995 cells
   * - ``ofd_xbar``
     - 376
     - 5,198
     - 3,896 registers, 12,888 cells
   * - both
     - 5,324
     - 18,041
     - 9,302 registers, 21,883 cells

The ring alone is 4 x 9 x 126 = 4,536 registers, and the two record
registers add 254. The merger has more cells than before because every
payload bit takes its prices or its result through a mux, and the ring has
two read muxes. The crossbar lost its queues, the result credits, a copy of
the window's read word and the one-hot form of its return stages.

The rate runs (``make rates``) use the feed's two-sided quote of six fields
in 8 bytes (series 14 bits at offset 16, code 2 bits at 30, bid and ask
deltas 8 bits signed at 32 and 40, bid and ask sizes 8 bits at 48 and 56) in
place of the mix of the testbench's workload, on all four lanes with random
series, 320 messages a lane, counted over records 100 to 1,180. At
EXTRACTORS 4 and 5 that quote takes two extractor cycles, so each lane offers
exactly half a message per cycle and the ports are exactly saturated. Any
cycle in which a lane's head is not granted is then a port cycle lost, when
two lanes meet on one bank pair or when a full queue refuses a read.

.. list-table::
   :header-rows: 1

   * - EXTRACTORS
     - Records per cycle
     - With tables that never refuse (queue of 32, trial)
   * - 6
     - 2.000
     - 2.000
   * - 5
     - 1.989
     - 1.996
   * - 4
     - 1.989
     - 1.996

So the ports reach 2.0 records per cycle only at EXTRACTORS 6, and the
specification's 1.8 holds at every value. The rate runs list the two
figures under 2.000 as misses (``tests/rates_misses.txt``).

A lone lane gives one record per cycle with random series, with the eight
banks in turn and with one side at a time, at every EXTRACTORS value (the
run ``lone`` of ``make rates``, and r2 at 6). Messages that each read a new
word of one bank pair give 0.499 (``lone_bank``, a listed miss, see
Pipeline). Every testbench run passes in the simulator and the four-state
simulator. The latency without contention stays at 11 to 12 cycles (r2,
r10), and lane 1 under a streaming lane 0 leaves within 23 cycles
(starvation, bound 31).

AHB-Lite bridge
---------------

Every register but ``STATUS`` sits in the feed domain, so software reaches
it from ``fabric_clk`` through ``ofd_ahb_slave`` and ``ofd_ahb_bridge``,
with ``ofd_config`` behind them. The slave decodes each transfer in its
address phase. A bad size, alignment or address, and any transfer while the
feed domain is in reset, gets the two-cycle ERROR at once and never reaches
the bridge. ``STATUS`` is served in the slave with no wait state. Every
other transfer holds ``ahb_hreadyout`` low while the bridge carries it.

The bridge is a four-phase handshake on two lines, ``request`` from the
fabric side and ``acknowledge`` from the feed side, each taken through an
``ofd_sync``. The fabric side raises ``request`` at the edge that loads its
address, write flag and write data registers. When the feed side sees it,
it copies these into its own registers and gives ``ofd_config`` a one-cycle
``config_req``. The configuration answers with ``config_done`` one cycle
later, or after ``twin_ack`` for a window command. The feed side then loads
the reply (read data and error bit) and raises ``acknowledge``. The fabric
side captures the reply, drops ``request`` and ends the AHB-Lite transfer.
``acknowledge`` falls once the feed side sees ``request`` low, and the
fabric side starts the next request only after it has seen that.

The table follows one read of ``ID`` and one write of ``TYPE_ENABLE`` at
the nominal clocks, with every synchronizer taking two edges. F0 is the
fabric edge that takes the address phase, and f1 is the first feed edge
after F1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Read of ``ID``
     - Write of ``TYPE_ENABLE``
   * - F0
     - address phase taken, ``ahb_hreadyout`` falls
     - address phase taken, ``ahb_hreadyout`` falls
   * - F1
     - ``request`` rises with the address
     - ``request`` rises with the address and ``ahb_hwdata``
   * - f2
     - request seen
     - request seen
   * - f3
     - feed copies loaded, ``config_req``
     - feed copies loaded, ``config_req``
   * - f4
     - ``config_rdata`` = 0x4F464401, ``config_done``
     - ``TYPE_ENABLE`` written, ``config_done``
   * - f5
     - reply loaded, ``acknowledge`` rises
     - reply loaded, ``acknowledge`` rises
   * - F4
     - acknowledge seen
     - acknowledge seen
   * - F5
     - reply captured, ``request`` falls
     - reply captured, ``request`` falls
   * - F6
     - ``ahb_hreadyout`` rises with ``ahb_hrdata``
     - ``ahb_hreadyout`` rises
   * - F7
     - transfer ends
     - transfer ends
   * - third feed edge after F5
     - ``acknowledge`` falls
     - ``acknowledge`` falls

So the data phase lasts 7 fabric cycles and the feed side is busy for 5
feed cycles. A synchronizer stage that resolves late adds one edge of its
own clock. Back to back, the next address phase is taken at F7 and its
request rises at F8 or F9, depending on where the acknowledge falls against
the fabric edges.

Resets across the bridge
~~~~~~~~~~~~~~~~~~~~~~~~

The address, write data and reply registers have no reset. Each loads only
when a transfer starts or its reply is ready, and holds while the
``request`` or ``acknowledge`` that qualifies it is high, so a reset on one
side never changes a word that the other side may still be reading.

A fabric reset drops ``request``. If the feed side has already taken the
transfer, it finishes it in ``ofd_config``, but it raises no acknowledge for
a request that fell while it was busy. For example, a ``TWIN_CMD`` that
waits for the table clearing still makes its table access, and the first
transfer after the fabric reset is taken as a new request once the window
command is done. The feed side accepts a request only after it has seen
``request`` low since its last accept or since its own reset ended, so a
request left high from before a feed reset never runs. A feed reset reaches
the fabric side as ``feed_in_reset``, which ends the transfer in flight with
ERROR and drops ``request``.

We checked the minimum reset lengths of the interface document against this
scheme:

- Fabric reset, 4 fabric and 8 feed cycles. ``request`` stays low from the
  third fabric edge after ``fabric_rst_n`` falls until at least the fifth
  edge after it rises. Within 4 feed cycles (3.8 ns) of its fall, the feed
  side has seen it and dropped any acknowledge. The acknowledge
  synchronizer samples at least 7.5 ns after the fall before the fabric
  side may start again, so a stale acknowledge cannot end the new transfer.
- Feed reset, 16 feed and 4 fabric cycles. The feed domain stays in reset
  for at least 15 feed cycles (14.1 ns). The fabric side sees the reset within 3 fabric edges
  and drops ``request`` one edge later, and the feed side sees the fall
  within 3 feed edges, 12.8 ns in all, so the request is low before the feed
  reset ends. The 4 fabric cycles also make sure that the fabric side sees
  the reset at all, so ``STATUS`` bit 0 is set.
- First access after a fabric reset. With one late stage the fabric reset
  falls after the third edge following the rise of ``fabric_rst_n``, so the
  fourth edge is the first that the slave takes.
- First access after a feed reset. With one late stage the feed reset falls
  after the third feed edge following the rise of ``feed_rst_n``. The fabric
  side sees that after at most 3 fabric edges, so an address phase 4 fabric
  cycles later finds the feed domain out of reset.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``u_bridge.request``
     - ``u_bridge.u_request_sync``
     - two-stage synchronizer
   * - ``u_bridge.acknowledge``
     - ``u_bridge.u_acknowledge_sync``
     - two-stage synchronizer
   * - ``u_feed_reset`` output
     - ``u_bridge.u_feed_reset_sync``
     - two-stage synchronizer
   * - ``u_fabric_reset`` output
     - ``u_bridge.u_fabric_reset_sync``
     - two-stage synchronizer
   * - ``u_bridge.request_write``, ``request_addr``, ``request_wdata``
     - ``u_bridge.config_write``, ``config_addr``, ``config_wdata``
     - held data, loaded when ``request_seen`` is accepted
   * - ``u_bridge.reply_rdata``, ``reply_error``
     - ``u_bridge.bus_rdata``, ``bus_error``
     - held data, loaded when ``acknowledge_seen`` is high

Size
----

The frozen RTL, with EXTRACTORS = 6, synthesizes to 83,427 standard cells
and the 20 macros. Placement brings the block to 91,438 cells, and the clock
tree, hold repair and the ECO to 96,142 (run 010, on the netlist of run 004).
We therefore plan on about 96,000 placed cells, 1.9 times the first
estimate of about 50,000. That estimate gave 47,500 cells of logic as a
count per copy of each unit (run 001), which left 2,500 of the 50,000 for
all that layout adds. The RTL is frozen, so the corrected plan is what
every unit holds, with nothing cut and nothing added.

The first estimate had no breakdown within a unit, so the third column names
the parts that hold the excess, with their measured size. The measured
columns count the cells whose instance names lie in each unit. The
corrected plan also gives each unit the top-level cells on its own paths,
which are explained below the table.

.. list-table::
   :header-rows: 1

   * - Unit (copies)
     - First estimate
     - Left out of the first estimate
     - Corrected plan
     - Synthesis cells
     - Registers
     - Area (um2)
   * - framer (4)
     - 6,000
     - the four 64-bit staging slots of each lane and the byte aligner of
       the 128-bit window, 1,556 registers and 5,628 logic cells that feed
       the window register (2,842 of them also feed other parts)
     - 9,308
     - 9,308
     - 2,344
     - 1,441
   * - extractor (4)
     - 8,800
     - the field muxes (six 128-to-32-bit shifters per lane with mask, sign
       extension and role routing), 13,905 cells, and the layout lookup,
       which synthesis moved from the configuration into the descriptor
       registers' logic, 4,346 cells
     - 20,665
     - 20,665
     - 1,572
     - 2,618
   * - price scaler (4)
     - 4,800
     - the two multipliers of each lane (a price by the 16-bit scale, as 32
       by 8 and 24 by 8 bits) with the scale lookup, 9,730 cells, of which
       1,223 are adder cells
     - 12,069
     - 12,069
     - 1,200
     - 1,627
   * - crossbar (1)
     - 3,000
     - the request path at the top level, with each bank's AND-OR of the
       four lanes' prices, the pair arbiters and the merger's ring head
       selects merged into it, and the return selects, 5,346 cells
     - 6,121
     - 775
     - 376
     - 148
   * - update unit (16)
     - 10,400
     - the SEC-DED correction (3,793 cells into the correction stage) and
       the forwarding selects and add (2,731 cells into the result and hold
       registers)
     - 13,748
     - 13,748
     - 3,328
     - 2,191
   * - merger (1)
     - 5,000
     - the four rings of 9 slots by 126 bits, 4,536 registers and 2,842
       cells of write selects, and the record selects, 2,630 cells into the
       record registers
     - 12,882
     - 12,607
     - 4,948
     - 2,389
   * - configuration, AHB-Lite slave and bridge (1)
     - 9,500
     - nothing, it comes in under the estimate because its layout and scale
       lookups sit in the extractors and price scalers
     - 8,347
     - 8,050
     - 3,304
     - 1,489
   * - reset synchronizers (2)
     - 0
     - the two synchronizers
     - 6
     - 6
     - 4
     - 1
   * - between the lane units
     - 0
     - inverters on the field and window signals, and 5 other cells
     - 281
     -
     -
     -
   * - top level as synthesized
     -
     -
     -
     - 6,199
     - 0
     - 666
   * - synthesis
     - 47,500
     -
     - 83,427
     - 83,427
     - 17,076
     - 12,570
   * - scan
     - 0
     - every register becomes a scan flop in place, which adds no cell and
       1,245 um2 (13,815 um2 with scan flops)
     - 0
     - 17,076 scan flops (run 010)
     -
     -
   * - placement repair
     - 0
     - the logic that timing repair rebuilds, 82,047 logic cells after the
       ECO (run 010)
     - -1,380
     - -1,380
     -
     -
   * - repeaters, clock tree and hold buffers
     - 2,500
     - 9,411 repeaters, 1,554 tree cells and 3,130 hold buffers after the ECO
       (run 010)
     - 14,095
     - 14,095
     -
     -
   * - placed cells after the ECO
     - 50,000
     -
     - 96,142
     - 96,142 (run 010)
     -
     -

The synthesis figures are counted from the flat netlist of the frozen RTL
by ``scripts/size_by_unit.py``, which also takes each cell's area from the
kit's LEF. Synthesis leaves 6,199 cells outside every unit after optimizing
across the unit borders. The script puts each of them on a path by the units
that its inputs come from and its outputs go to, and the corrected plan
gives each path to the unit that owns it in the RTL (the crossbar gets both
of its paths, the merger its record outputs and the configuration its own).
A synthesis of ``ofd_xbar`` alone gave 5,198 cells (see Size and throughput
above), so most of the request path is indeed the crossbar's.

.. list-table::
   :header-rows: 1

   * - Top-level cells on the path
     - Cells
     - Area (um2)
   * - crossbar request path (ring heads, pair arbiters, bank selects)
     - 5,288
     - 616
   * - configuration, lookups and table window
     - 297
     - 16
   * - fields and window signals between lane units
     - 276
     - 14
   * - record port outputs of the merger
     - 275
     - 17
   * - crossbar return path (result selects)
     - 58
     - 3
   * - other
     - 5
     - 0
   * - total
     - 6,199
     - 666

The parts named in the table come from the same script with ``--parts``. It
gives a logic cell to a part when every register of its own unit that the
cell reaches is in that part, so a cell of an extractor that feeds only the
``fld_*`` registers counts as a field mux. The placement figures are the
stage summaries of run 010. The areas are those of the synthesized netlist,
without taps or fill.

Synthesis keeps every register (17,076 kept and none merged or removed, by
its register record), so each unit's flip-flops must equal the register bits
that its RTL declares. They do in every unit. For example, an extractor
holds 393, which is the 132-bit window register, eight 16-bit descriptors
(six for the field units and two for the upper ones), 130 bits of fields and
3 of control. The merger holds 4,948, which is 4 x 9 x 126 = 4,536 in the
rings, 258 in the record registers and 154 in pointers and counts. An update
unit holds 418, which is five 32-bit words (read delta, corrected value, its
delta, result and hold value), three 11-bit words and 16 flags, and the
write-back queue's four slots of 51 bits (word, encoded word and poisoned
flag), their four valid bits and one flag (release 3.0's synthesis).

The sign-off's size check holds the synthesized count to 1.5 times the
100,000 cells of the specification's limits. It counts 82,688 cells without
buffers and ties and passes (sign-off run 011). The flow reports the placed
count at every stage but holds it to no figure.

EXTRACTORS stays at 6. At 4 and 5 a six-field two-sided quote takes two
extractor cycles, so a lane alone falls to 0.5 messages per cycle of that
quote, and four lanes of it give 1.989 records per cycle instead of 2.000
(see the rate runs above).

Floorplan
---------

Utilization is the synthesized standard-cell area plus the macro area over
the core area, 52% at the floorplan, unless the die would then pass the
specification's 134,000 um2. The sixteen tables are 20.33 by
166.6 um (54,192 um2 in all) and the four rings 8.36 by 33.6 um (1,124 um2).
From release 3.0 on the outline is derived from each netlist at its
floorplan, 1.5 times as wide as tall, so a smaller netlist gives a smaller
die. Releases 1.0 to 2.1 kept the core derived once from 1.0's frozen
netlist (442.476 by 294.840 um). 3.0's netlist of 94,201 cells, with the
tables' write-back queues, takes 14,222.4 um2 at the floorplan. At 52% that
would need a core of 133,726 um2 and a die of about 137,000 um2, so the
core is the largest of the same aspect whose die stays within the limit,
with a margin of 2.16 um on each side:

.. code-block:: text

   core side = h, where (1.5 h + 4.32) (h + 4.32) = 134,000 um2: h = 295.29 um
   core area = 1.5 h^2 = 130,792 um2
   width     = floor(sqrt(1.5 x 130,792) / 0.054) x 0.054 = 442.908 um
   rows      = 1,094, moved to 1,092, the nearest count that puts the
               flipped tables' M4 pins on the M4 tracks and keeps the die
               within the limit (294.840 um)
   core      = 442.908 by 294.840 um = 130,587 um2 (width over height 1.502)
   die       = 447.228 by 299.160 um = 133,793 um2
   utilization = (14,222.4 + 55,315.2) / 130,587 = 53.3%

Utilization is then 53.3% against the specification's 52%. The floorplan
check holds it within 2 points of 52%. Without the queues the netlist took
12,306.5 um2 and the 52% outline was 441.612 by 294.840 um.

The floorplan check in CI measures these figures on every placed layout.

The tables stand in one row along the north edge of the core, flush with
its north, west and east edges. Pair k is bid table k at R180 (pins facing
east), a channel, and ask table k at MX (pins facing west), and the pairs
abut back to back. The tables' address, enable and clock pins then face the
band below. Each channel is

.. code-block:: text

   channel = floor(((core width - 16 x 20.33 um) / 8) / 0.054 um) x 0.054 um
           = floor((442.908 - 325.28) / 8 / 0.054) x 0.054 = 14.688 um

and the last channel takes the remainder. Channels of 14 um and
more get their taps from the tap command; the floorplan script places the
taps itself in a narrower channel.

The band below the row is about 130 um high. The rings stand near the south
edge above their lanes' pins. The south edge holds lane 0, lane 1, lane 2,
lane 3, record 0 and record 1 from west to east (564 pins), each interface
in bus order (handshake, framing, then data from bit 0 up), and the west
edge holds the AHB-Lite port, the clocks, the resets and the scan ports.

Global placement spreads the logic evenly over the band, so that the routing
demand, and with it each wire's coupling to its neighbours, is about the same
everywhere (Wire capacitance). Its target density is the final cell area over
the band's free area:

.. code-block:: text

   band      = 441.612 by (130.400 - 2.160) um = 56,632 um2 (3.0)
   free area = 54,567 um2, the band less the rings, halos and taps, as global
               placement counts it with the channels kept out
   density   = 15,249 um2 after the ECO (run 022) / 54,567 um2 = 0.28, set to 0.30

The target was rounded up so that it never lay below the mean that repair
ends at. With the tables' write-back queues it does: global placement
spreads 15,731 um2 (its minimum feasible density is 0.3008), but the cells
take 17,984 um2 after the ECO, 0.33 of the free area (run 042c). The target
was left at 0.30 for release 3.0, whose layout closes with it. It also keeps the eight table channels free of logic (every gap under
20 um between macros side by side), because each channel carries the pins of
two tables over its full height. With the channels open, the placer put about
11,000 cells into six of them and left the east end of the band nearly empty
again. The blockages are removed once global placement is done, so
legalization and repair may still use the channels. Run 020 placed at a
density of 0.6, which gathered the logic on about half of the band.

Spare cells
-----------

Release 1.0 had no spare cells, so release 1.1's change had to be an ECO
that placed new cells, and a later fix could not be made in the metal
layers alone. Release 2.0 carried spare cells for a change of 1.1's size.
That change took 48 scan flops (the log's registers), 2 clock gates, 416
gates (333 of the log's cones and 83 for the read data and the AHB map) and
151 repair cells (runs/026-eco1-layout.rst). Its gates were inverters and
NOR2 (135), AND and OR gates of two to five inputs (111), OA332, OA21 and
OA211 cells for selection (154) and 16 others, and its repair cells were
buffers.

Release 2.1's metal-only change then took 250 of 2.0's 1,088 spares from 20
of the 32 groups: 21 flops, 114 gates, 99 buffers (74 spare buffers and 25
AND, OR and AO21 gates wired as buffers, because the group's buffers had run
out), 2 delay cells and 14 high ties (runs/035-eco2-trials.rst). Every group that it used
gave up its ``BUFx6f``, 17 of them both ``BUFx4f``, and 10 of 11 groups
both flops. It used the XOR2 only as an inverter, the OA21 once and the
AND4 and AO222 five times each, where an OA332 or AO21 serves as well. So
from release 3.0 on a group holds more buffers and flops and none of those
four kinds, in slightly less area than 2.0's group (3.703 against
3.718 um2):

.. list-table::
   :header-rows: 1

   * - Cells of a group
     - Per group (2.0)
     - In 32 groups
     - 1.1 needed
     - 2.1 took
   * - ``SDFHx1`` scan flop
     - 3 (2)
     - 96
     - 48
     - 21
   * - ``ICGx2`` clock gate
     - 1 (1)
     - 32
     - 2
     - 0
   * - ``INVx1``, ``NOR2x1``, ``NAND2x1``
     - 2, 2, 1 (3, 2, 1)
     - 160
     - 135
     - 58
   * - ``AND2x2``, ``OR2x2``, ``OR3x1``
     - 1 each (and ``AND4x1``)
     - 96
     - 111
     - 36
   * - ``OA332x1``, ``AO21x1``
     - 3, 1 (and ``OA21x2``, ``AO222x2``)
     - 128
     - 154
     - 50
   * - ``BUFx2``, ``BUFx4f``, ``BUFx6f``
     - 2, 3, 2 (2, 2, 1)
     - 224
     - 151
     - 74
   * - ``HB1xp67`` delay cell
     - 1 (1)
     - 32
     -
     - 2
   * - ``TIEHIx1``, and ``TIELOx1`` for the inputs
     - 1 and 6 (1 and 7)
     - 224
     -
     -

The last column counts the cells of each kind that 2.1 took, whatever function
they served, and the six XOR2 that served as inverters are in the first row
of gates.

A group thus holds 31 cells and the block 992, about 1% of its cells and
well inside the ceiling of 100,000. The clock gates are one a group rather
than two in all, because a gate must stand near the registers that it
clocks. The cells are LVT, the block's main flavour, because a metal-only
change can't change a cell's threshold.

The grid's pitch is 55.2 um by 31.8 um over 3.0's band (441.6 by 127.1 um).
A group whose grid point falls on a ring moves to the nearest free rows
below or above it, which only group 0 does. Every point of the band then
has a group within 34.4 um, measured as a straight line from the group's
centre, and the spare script stops if any point is farther than 40 um.

Every input of a spare cell, clock pins included, is tied low, 65 inputs
to six ``TIELOx1`` cells at most 12 each, and every output is open. The
tied cells hold still: NAND, NOR and inverter outputs sit at 1, the clock
gate's latch holds 0 and the flop's master is transparent to 0. The spare
flops take no clock and join no chain, so they add no load to the clock
tree and no bit to the chains. A change that uses one joins its CLK to a
leaf net of the register tree that has slew to spare and no clock gate
above it, its SE to the scan enable, and its SI and output into the
nearest chain, as 1.1's ECO did with its new flops. The spare gates and tie
cells are marked don't-touch, so that repair neither sizes nor removes
them. The flops are left free, because a don't-touch flop stops the tree
builder. The timer reports the 96 spare flops as unclocked, and test
patterns can't reach them.

The spares carry 1.1's count of flops, gates of one and two inputs and
buffers, but not of its wider gates: 96 AND and OR cells against the 111
that it took, and 128 OA332 and AO21 against its 154 selection cells. A
change of 1.1's size would lack 15 of the first and 26 of the second, and
would build them from two or three smaller cells each (an AND4 from three
AND2, an AO222 from two AO21 and an AND2), out of the inverters, NOR2 and
buffers that it leaves. 1.1 put 24 flops behind each of its two clock
gates. Spread over the nearest eight groups (twelve with 2.0's two flops a
group), such a register needs a gate whose output runs some 500 um, which
an ``ICGx2`` can't drive within the clock slew limit without spare buffers
below it. A metal-only change of that size is therefore a plan for small
registers and gates, and a larger register stays a base-layer change.

The spare script (``flow/spares.tcl``) runs after the scan stitch, finds the
band from the table row and the rings by query, lays each group in a
cluster of three rows at its grid point and leaves the cells to detailed
placement. It writes the list of spare cells (``pnr/spares.txt``), and
``make handoff`` writes the list from the final layout with the views. The
floorplan check in CI checks the count, the mix, the groups, the ties, the
open outputs, the band and the reach on the placed layout.

The metal revision's four tie cells (``ID`` bits 3:0, see Revisions) are
moved beside the group nearest to their own mean position, and each gets a spare tie
cell of the other level beside it. A metal-only revision cuts a bit's net
from its tie cell and joins it to the spare one.

Power and clock
---------------

The grid has M1 and M2 rails, M5 and M6 straps over the core, macro grids
that join the tables' and rings' M4 pins to M5, and an M7 landing for a
mesh of M8 and M9 that carries power only. Signals use M2 to M7. Static IR
drop is held to 3% of the supply on each rail, with 3.5 mW on each table
and 1.2 mW on each ring, and the analysis feeds each rail at points on its
M9 straps 50 um apart, VDD and VSS interleaved.

``feed_clk`` enters at the west edge level with the centroid of the band's
free area, so that the trunk runs nearly straight to a root near the middle
of its sinks. Global placement spreads the registers evenly over that area,
so its centroid is where theirs lands. The floorplan script derives the
height from the outline and the macros: the band from the core's south edge
to 1.08 um below the table row, less each ring with its halo, has 54,651 um2
in 3.0 (54,760 um2 in 2.0) with its centroid at 66.8 um, and the pin goes on
the nearest M4 track (66.780 um in 2.0, 66.828 um in 3.0). Release 1.0 took 62.9 um, the registers' centroid
measured in run 022's placement. The other west pins keep their order around it. The tree builder would buffer that way itself with its
own cells on the lower layers, which took about 160 ps of run 010's 369 ps.
So the trunk is built by the clock script instead: one buffer beside the
pin, so that the port's driver sees no long wire, and the others evenly along
the way to the root, level with the pin and then up or down to it, at most 120 um apart, on M6 and M7 with double
spacing. The root is the set-up's clock trunk cell (``BUFx16f``) and ends the
last span (since 3.0, which dropped the trunk buffer that stood beside it).
The spacing comes from the buffer's stage delay. With the kit's SS
tables and about 0.15 fF/um of M6, a ``BUFx16f`` stage costs 0.50 ps/um at a
60 um span, 0.39 at 100 um and 0.37 at 120 um, and no less further on. The
trunk's own buffers are ``BUFx12f`` since 3.0's routed layout, because on its
spans of about 100 um a ``BUFx12f`` stage is 1.4 to 1.9 ps faster than a
``BUFx16f``, on the estimate and on the extracted layout alike.

The macros' clock pins are taken off before the register tree is built,
because the tree builder would give them a tree of their own clocked well
before the registers, and their Liberty gives it no latency to balance by.
The tables and the rings then get one binary tree each, fed from the trunk
where it passes nearest to the tree's top. Every branch buffer stands midway between the two
halves of its leaves, so all leaves of a tree see the same stages and wire
length and differ only by wire and load. The tables' tree has a leaf in each
of the 8 channels, driving the two tables that face each other across it,
and branches of 110.4, 55.2 and 27.6 um (3.0's pair pitch) 3 um below the table row. The rings'
tree has a leaf beside each ring and branches of 58.4 and 29.2 um above them.
The branch nets keep to M6 and M7 with the trunk's double spacing. In run
023b the tables lay within 5.9 ps of each other and the rings within 2.8 ps.

Each macro tree starts with a chain of ``BUFx2`` cells, its only adjustment,
which brings the tree's mean arrival to the registers' median. The clock
script sets the chain on estimated wires and the ECO sets it again on the
extracted layout, in its first round. A cell adds 16 to 17 ps on extracted
wires, so a tree lands within about 8 ps of the median.

The register tree is built by the tree builder without a skew bound, of SLVT
``BUFx16f`` and ``BUFx12f`` cells, which drive a leaf or a branch 5 to 7 ps
sooner than ``BUFx12`` and ``BUFx8`` at the same load. It is estimated with
M5's wire values. The tree and the trunk are SLVT, because LVT cells gave
372 ps at the latest register against 332 ps on run 010's placement. 92% of
the registers lie behind the 280 clock gates, and a
gate's registers spread over 77 um at the median and up to 333 um on the even
placement. The gates are swapped to SLVT ``ICGx5`` before the tree is built,
so that the builder puts fewer buffers and levels below them. The builder
leaves some buffers that drive one clock cell beside them, a stage of 17 to
20 ps that no wire needs, and the clock script takes out every one whose load
lies within 30 um (29 on the kept outline, 48 on the derived one). A branch
of the root that lies back along the trunk is fed from the trunk point
nearest it, as the macro trees are, where that makes the latest register
earlier. On the kept outline one of the three did, which stood 96 um back
beside the second trunk buffer and had made the root's net 218 um long. The clock
script then sets the skew by delay cells (``BUFx2``) ahead of the early
branches, from the root down, and by smaller leaf drivers where a delay cell
would make a leaf the latest. The tree's nets that drive no register and
run over 60 um go to M6 and M7 with the trunk's spacing. ``fabric_clk`` gets
its own small tree at the west end from the same call (7 buffers).

Skew is held to 30 ps and insertion delay to 300 ps at the slow corner,
measured by the project's clock report over the registers and the 24 clock
pins of the 20 macros. The clock stage balances the tree on the layout
tool's placement estimate, and routing then moves each branch by its own
error, by -1 to +15 ps on 3.0's first routed layout, where the branches that
the balance had brought to within 2 ps of the latest came out latest. So the
ECO sizes the clock cells again on the extracted layout in each round, where
a sink is later than 293 ps or a clock pin is over 70 ps at SS without
derates. Each cell tries the other sizes of its kind and keeps the one that
cuts the lateness of its parent's branch most, with the branch no earlier
than the clock's earliest sink and the slew around the cell under the aim.
Sizing moves a branch by a few ps and is slow on a whole tree, so it works
on the latency only where the latest sink lies within 20 ps of 293 ps, and
otherwise on the slew alone. Before the tables' write-back queues, the
final layout put the registers and macros at 274.7 to 297.2 ps, a skew of
22.5 ps, with 1,354 clock buffers and delay cells behind the 280 gates
(run 041d). The queues add 3,264 registers and 64 gates in the tables' row,
and the tree is later as a whole: 294.4 to 324.3 ps, a skew of 29.9 ps, with
1,559 buffers and delay cells behind 344 gates (run 042c), so the insertion
delay misses 300 ps by 24.3 ps and the ECO leaves the latency alone. The
latest register then sits in bank 2's gated correction branch, and the
trunk and root take 122 ps of the way. At FF the skew is 33.3 ps with the
macros' clock pins and 25.1 ps over the registers alone (run 042c). No target
holds at FF, and hold at FF is repaired like any other. The clock report
prices every clock wire on M5 before routing, and it read 298.4 ps at the
clock stage for the tree that routed at 290.7 ps. 2.0's clock script, which
bounded the builder's skew at 15 ps, gave 393.0 ps at the clock stage on
3.0's placement. Releases 1.0 and 2.0 gave 335.4 ps and 367.3 ps on their
final layouts (runs 024 and 030e). ``runs/014-clock-tree.rst`` gives the trunk and
the earlier macro branches, ``runs/023-macro-clock-spine.rst`` the macro
trees and ``runs/034-clock-tree-buffers.rst`` why the bound cost 2.0 its
extra buffers. Release 2.1 is metal-only and keeps 2.0's tree.

Clock slew
~~~~~~~~~~

Both SDC files limit the transition on every clock path to 75 ps
(``set_max_transition 75 -clock_path [all_clocks]``), and the tree is built
to meet it at SS. The value follows from the period and from the kit's SS
tables, before any tree is built. A clock edge's slew reaches the registers'
timing through their clock-to-output delay. For the scan flop that most
registers are (``SDFHx1``, LVT, 1.44 fF on QN) the SS tables give:

.. list-table::
   :header-rows: 1

   * - Clock slew
     - 20 ps
     - 40 ps
     - 80 ps
     - 160 ps
   * - CLK to QN falling, SS
     - 62.3 ps
     - 67.0 ps
     - 73.1 ps
     - 81.2 ps
   * - CLK to QN rising, SS
     - 63.1 ps
     - 67.7 ps
     - 73.7 ps
     - 81.6 ps

A leaf next to its buffer sees about 20 ps. The limit is the slew at which
a register clocks out 10 ps later than that, so that a slow clock edge alone
moves a launch by no more than a third of the 30 ps skew target. The
falling arc grows faster and gives 74.7 ps, the rising one 76.1 ps, so the
limit is 75 ps, which is also 8% of the 943 ps period. Capture pays too: the
hold time of ``SDFHx1`` grows by about 9 ps at SS between 20 and 75 ps of
clock slew, which the hold repair sees on the extracted layout like any
other delay. The clock buffers (``BUFx8`` to ``BUFx24``, SLVT) and gates
(``ICGx3`` to ``ICGx5``, SLVT) take inputs up to their tables' 320 ps, and
the tables' and rings' clock pins up to 227 ps, so no input limit binds.
What binds is a clock gate's output: an ``ICGx5`` reaches 75 ps at SS at
about 34 fF, some 25 flops with their wire, where the ``ICGx2`` of releases
1.0 to 2.1 reached it at about 12 fF (LVT) or 14 fF (SLVT), so the tree
builder must buffer below a gate with more registers than that. It aims at 50 ps
on estimated wires, because routing adds up to 25 ps on the long nets of the
gated branches in the tables' row (run 042). Release 1.0 set no limit, and
its worst clock slew at SS was 99.9 ps at a leaf buffer's input (run 024).

The sign-off command's timer keeps the limit with the constraints but
applies it to no pin: ``report_check_types -max_slew`` holds clock pins to
Liberty's 320 ps whatever ``-clock_path`` gives, so its electrical check
doesn't enforce it. The layout tool's timer does hold every clock pin to the
limit, but its repairs leave the trees' cells alone, so the ECO reads its
slew headroom without the limit and holds the clock pins to its own aim of
70 ps at SS. It sizes the cells around a pin over the aim, and builds again
a net that sizing leaves over it, so that the router routes that net afresh.
On 3.0's first routed layout one net of 161 um, which the router had taken
52 um out of its way, read 74.8 ps at SS where the placement estimate gave
46 ps, and 67.5 ps once built again. The project's clock report is the
check. It reads the slew at every pin of both clock networks (buffers,
inverters, gates, the trunk and the clock pins of registers and macros) at
SS, TT and FF in both modes on the final layout, against the constraints'
limit, and at TT also the clock pins of the registers and macros against
the 60 ps that the sign-off command allows there. ``make signoff`` fails
where one is over.

Timing budgets
--------------

Each long path of the plan, at SS with 5% OCV and 28 ps of setup
uncertainty, against the 943 ps period:

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
     - Placed (run 004, EXTRACTORS = 6)
   * - result, select, 32-bit add, result
     - 450 ps
     - at least +73.6 ps (the run's worst slack)
   * - descriptor, 128-bit shift, mask, field
     - 520 ps
     - at least +73.6 ps (the run's worst slack)
   * - ring head, pair arbiter, about 550 um of wire, table input
     - 690 ps
     - +83 ps of slack (run 001)
   * - table clock to data (218 ps plus 10%), SEC-DED correction
     - 560 ps
     - at least +73.6 ps (the run's worst slack)
   * - result, return mux, about 510 um of wire, record register
     - 520 ps
     - at least +73.6 ps (the run's worst slack)
   * - scale lookup, first multiplier stage
     - 600 ps
     - +70.8 ps of slack (run 001), the worst path

Wire capacitance
----------------

Every estimate before routing (placement, clock tree, global route and
their repairs) prices a wire by its length on each layer times one
capacitance per layer. The platform's values are a regression over other
designs, so the set-up now takes them from the kit's own extraction rules,
at the wire width and neighbour spacing that our routed layouts show. For
each layer it reads the rules' patterns over the layer below and under the
layer above at the minimum width, and takes the mean of the two, with a
neighbour on each side at the given spacing. The spacing is the one at which
that value matches what sign-off's extraction found on the nets of the even
placement's trial layout (run 022's trial A), fitted for the largest share
within 15% (``scripts/fit_spacing.py``). Five of the six spacings are wider
than they were for run 020, because the even placement routes less densely.

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of signal wire
     - Neighbour spacing
     - Capacitance (fF/um)
     - Platform's value
   * - M2
     - 7.6%
     - 0.034 um
     - 0.176
     - 0.185
   * - M3
     - 14.5%
     - 0.108 um
     - 0.107
     - 0.154
   * - M4
     - 20.8%
     - 0.062 um
     - 0.155
     - 0.189
   * - M5
     - 20.7%
     - 0.224 um
     - 0.122
     - 0.172
   * - M6
     - 25.4%
     - 0.116 um
     - 0.148
     - 0.176
   * - M7
     - 11.0%
     - 0.266 um
     - 0.127
     - 0.147

The resistance per um is the rules' own for a lone wire. Estimates on the
placement use one value for all layers, which is the table weighted by each
layer's share of the routed wire (0.138 fF/um, 18.9 ohm/um). Synthesis keeps
the platform's mean, with which the frozen netlist was made.

The requirement is 90% of the nets over 20 um within 15% of extracted. No
table of one figure per layer meets it on our layouts. About half of a net's
capacitance is coupling to its neighbours on the same layer, and that
coupling varies about fivefold between nets, while ground capacitance stays
within about 20%. In run 020, which placed the logic on about half of the
band, half of that spread lay between 20 um tiles of the block. Lone wires
over the empty east third and the channels read up to 50% high, and those in
the crowded middle up to 15% low. With the logic spread evenly (Floorplan) and
the table fitted again, run 022 gives 67.8% within 15% (run 020, 58.0%),
median ratio 0.97, p10 0.79 and p90 1.17. What is left changes from one net to
its neighbour: nets with a coupling share under 0.3 read about 12% high, those
over 0.6 read 20% to 30% low, and within each share the spread is still about
15% either way. Metal fill can't even it out, because sign-off's extraction
does not read fill. ``runs/022-wire-environment.rst`` gives the analysis and
the attempt, and ``runs/013-wire-capacitance.rst`` the earlier tables.

Stage margins
-------------

Each stage's setup margin is what the stages after it take away from its
worst setup slack, as measured between that slack and the extracted result
of the routed layout. The routed layout is extracted as sign-off extracts
it, and its slack after the ECO is the extracted result. A negative margin
marks a stage that reads slower than the extracted layout, as the tree and
global-route stages do, whose estimates still hold the full clock tree on
estimated wires.

The layout stages' margins were set from runs 015 and 017 and hold for every
release since: on the signed-off layouts of 1.0 (run 025), 2.0 (run 032b) and
2.1 (run 037a), and on 3.0's routed layout of run 041b, each stage less its
margin lies within 25 ps of the extracted result, inside the check's limit
of 30 ps. The table gives each
stage's drift against the flow's extraction of that layout, 15.6 ps for 1.0,
15.0 ps for 2.0 and 15.0 ps for 3.0 (2.1 keeps 2.0's stages).

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.0, run 025
     - 2.0, run 032b
     - 3.0, run 041b
     - Margin
   * - placement
     - 108.3 - 15.6 = 92.7
     - 109.0 - 15.0 = 94.0
     - 114.9 - 15.0 = 99.9
     - 79 ps
   * - clock tree
     - 6.6 - 15.6 = -9.0
     - 5.5 - 15.0 = -9.5
     - 21.4 - 15.0 = 6.4
     - -15 ps
   * - global route
     - 12.9 - 15.6 = -2.7
     - 19.4 - 15.0 = 4.4
     - 11.7 - 15.0 = -3.3
     - -10 ps
   * - detailed route, before the ECO
     - 10.8 - 15.6 = -4.8
     - -0.3 - 15.0 = -15.3
     - 1.1 - 15.0 = -13.9
     - 5 ps
   * - synthesis, its layout estimate at the clock
     - (old figure)
     - (old figure)
     - 55.3 - 15.0 = 40.3
     - 40 ps

Each stage's setup repair aims at its margin plus a reserve of 10 ps, which
is the slack that we expect at the end. This ties the two figures together.
Where a stage's repair binds, its slack ends near its aim, so its slack less
its margin is close to the reserve, and the figure then asks that the routed
layout ends within 30 ps of 10 ps. Where the repair does not bind, as at
placement, the slack stays above the aim and the figure measures the
estimate alone. Raising a margin raises that stage's repair and can move its
slack further than the margin, and so every layout, which is why the layout
stages keep one set. 3.0's new clock tree reads 16 ps later at the clock
stage than 2.0's against the same margin, and that stays within the limit.

Synthesis has no repair, so its margin serves only the comparison. Up to
release 2.1 synthesis built for a relaxed period, because its aim came out
as 0 (doc/flow.rst, Checking the figures), and its figure was its own timing
of the netlist with ideal clocks and unbuffered wide nets, with a margin of
-141 ps. Those releases keep both in their trees. From 3.0 on synthesis aims
at 943 ps less 75 ps, and its figure is the worst slack of its own layout
estimate at the clock, which every run writes and which counts the buffers
that it leaves to layout on wide nets. On 3.0's netlist that reads +55.3 ps,
and the routed layout of run 041b reads +15.0 ps in the flow's extraction and
+15.4 ps at sign-off, so the margin is 40 ps. It is checked on the second
3.0 layout of run 041c, built through routing with the same netlist on the
derived outline (runs/041-layout-3.0.rst). The set-up writes synthesis's
margin into a file of its own (``correlation.tcl``), which no layout stage
reads, so measuring it again moves no layout.

With these margins, each stage less its margin lies within 24 ps of the
extracted result on the signed-off layouts of 1.0 and 2.0, within 24.6 ps on
2.1 and within 21.4 ps on 3.0's run 041b:

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.0, run 025
     - 2.0, run 032b
     - 3.0, run 041b
   * - synthesis
     - -22.9 ps (old figure)
     - +23.5 ps (old figure)
     - +0.3 ps
   * - placement
     - +13.7 ps
     - +15.0 ps
     - +20.9 ps
   * - clock tree
     - +6.0 ps
     - +5.5 ps
     - +21.4 ps
   * - global route
     - +7.3 ps
     - +14.4 ps
     - +6.7 ps
   * - detailed route, before the ECO
     - -9.8 ps
     - -20.3 ps
     - -18.9 ps

Revisions
---------

Release 2.0 is a new base-layer revision of the block. Its RTL holds the
table error log that release 1.1 added by ECO (``ofd_error_log`` and the
changes to the update units, the configuration and the AHB map, as in
``eco/1-rtl.patch``), and a revision field in ``ID`` (``doc/interface.rst``,
Identity). Both changes follow from 1.1's records. The ECO had to keep every
cell of 1.0 in place and could only add cells, and software could not tell
1.1 from 1.0 by ``ID``, because both read 0x4F464401.

``ID`` bits 7:4 give the base revision, a constant of the RTL, and bits 3:0
the metal revision, which comes from four tie cells in ``ofd_rev_tie``, one a
bit. Synthesis keeps those cells and their nets (they are don't-touch in its
script), so that each bit is a net of its own from a tie cell to the read
mux, and a metal-only revision changes it by moving that net from its tie
cell to the spare tie cell of the other level that stands beside it.

The outline and the pin plan stay those of 1.0. The error log, its taps in
the update units and the ties add 611 standard cells at synthesis (84,038
against 83,427) and almost no area, which puts the floorplan's utilization at 52.0%
again, so the floorplan keeps
1.0's core and stops for a netlist that would derive a core more than 2%
larger or smaller. Releases 1.0 and 1.1 are rebuilt from one tree of
sources, which ``release/1.1/tree.patch`` makes from this checkout
(``doc/flow.rst``, Releases).

