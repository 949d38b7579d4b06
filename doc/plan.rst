Mazurka-OFD plan
================

Mazurka-OFD is the options quote-feed decoder of the feed-handler ASIC. Four
lanes take packets from the packet engine, cut them into messages, extract
each message's fields by its type's layout and scale its prices. Sixteen
table banks then update the last bid and ask of each series, and a merger
sends the decoded quotes out on two record ports. The block runs on the
feed clock at 1.06 GHz (943 ps) in ASAP7 and is hardened as one flat level,
``mazurka_ofd``, of about 50,000 placed cells and 20 SRAM macros. It is not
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
G+3, so it reserves its bank's port at G+3. No read is granted into a
reserved slot. The update unit keeps the result register and a second
register that holds each result one cycle longer, each with its word and
valid bit, and forwards the newer of the updates granted at G-1 and G-2 to
the same word. An update whose word matches one granted at G-1 or G-2 needs
no read, so it is granted even into a reserved slot and takes its value by
forwarding. Other updates take a read slot and a write slot, so a bank
serves one of them every two cycles.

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
     - lane request queues, one arbiter per bank pair with the write-slot
       reservations and aging, the table window, request and return paths
   * - Update unit
     - ``ofd_bank_update``, ``ofd_table_ram``, ``ofd_secded_enc``,
       ``ofd_secded_dec``
     - 16
     - reads the table, corrects, adds with forwarding, encodes and writes
       back; clears the table after reset
   * - Merger
     - ``ofd_merger``
     - 1
     - joins each message's fields with its results, two lanes onto each
       record port, holds the lanes by credits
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
     - crossbar, merger
     - one decoded message (the lane request of stage 8); prices are
       already scaled
   * - ``lane_hold``
     - merger and crossbar (OR of both, registered)
     - framer
     - when 1 at an edge, the framer issues no new window at that edge;
       at most 6 more messages reach ``msg_valid`` after it rises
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
