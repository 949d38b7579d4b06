Design review
=============

The plan was read against the requirements by reviewers who had no part in
writing it, each working concrete cases through it. Every finding that held
is listed below with its fix and the test or run that covers it. Test names
are the testbench runs of ``tb/README.rst``; run records are in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one arbiter per table, a one-sided bid quote on bid bank 3
       makes two-sided quotes m1 (lane 0) and n1 (lane 1) on one series get
       ask grants m1, n1 and bid grants n1, m1, so the m1 record pairs a bid
       and an ask that never existed together.
     - serious
     - One arbiter per bank pair grants all sides of a message at one edge.
     - bench run ``r1``
   * - R2
     - Eight-byte two-sided quotes on one series, one per beat on lane 0:
       three write-back reservations block the fourth read, the lane runs
       at 0.5 messages per cycle and message 6 leaves 17 cycles after its
       beat.
     - serious
     - An update whose word matches one granted at G-1 or G-2 needs no read
       and is granted even into a reserved slot.
     - bench run ``r2``
   * - R3
     - Bank 3 grants series A at G-2, B at G-1, A at G. A's first result has
       left the result register when A's second add runs, so that update is
       lost.
     - serious
     - A hold register keeps each result one cycle longer with its word and
       valid bit.
     - bench run ``r3``
   * - R4
     - Series 14 bits, code 4, two 16-bit deltas and two 32-bit sizes need
       146 record bits once the deltas are 32-bit prices.
     - serious
     - A fixed 128-bit record, and the commit refuses a layout whose fields
       do not fit their slots.
     - bench run ``r4``
   * - R5
     - At EXTRACTORS of 4 or 5 a six-field two-sided quote takes two cycles,
       which caps the block at 2.0 messages per cycle.
     - serious
     - EXTRACTORS comes nearest the planned size among the values at which
       the workload sustains 1.8.
     - bench run ``workload``, placed cell count in ``runs/``
   * - R6
     - The master leaves reset with the block, and its first two address
       phases reach a block still in reset, which answers OKAY.
     - serious
     - A first address phase is allowed only from a stated fabric edge
       after release (the fourth, see S3), and the integration notes bind
       the master to it.
     - bench run ``resets``
   * - R7
     - Layout, scale and counter registers are gated by their enables, which
       are 0 in reset, so old values survive a feed reset.
     - serious
     - Every clock gate opens while its domain is in reset.
     - bench run ``resets`` (every register read back after a feed reset
       in mid-traffic)
   * - R8
     - A fabric reset clears request, address and data together while the
       feed side still sees the request, so the feed side writes 0 to
       address 0.
     - serious
     - Address, write-data and read-data registers have no reset and load
       only at the start of a transfer; a cut transfer completes whole or
       not at all.
     - bench run ``sweep`` (each reset swept over every cycle of a read
       and a write)
   * - R9
     - A layout takes four 32-bit writes, so messages of that type decode
       with a mix of old and new fields.
     - serious
     - A 128-bit staging register and a one-cycle commit, per-type enables
       that reset to 0, counted drops, and a sticky feed-reset status bit.
     - bench run ``r9``
   * - R10
     - A double error is flagged once, then the add and fresh check bits
       store a clean wrong value.
     - serious
     - A poison bit through the result and forwarding registers, written
       back as a word that decodes as a double error again.
     - bench run ``r10``
   * - R11
     - 1,152 macro inputs need hold buffers, and scan, repeaters and the
       tree add more, so 44,000 to 50,000 placed cells becomes 54,000 to
       58,000.
     - serious
     - The kit's HB delay cells in the hold-buffer list, the merger budgeted
       at 5,000 cells and growth at about 7,000.
     - first placement's cell count by class in ``runs/``
   * - R12
     - Eight pairs with 13 um channels are 429.3 um wide against a 427 um
       core.
     - serious
     - The channel is derived from the core width, with scripted taps below
       14 um.
     - floorplan check in CI
   * - R13
     - The tables' address, enable and clock pins sit 140 to 165 um up the
       macro, so lane 0 to bank 7 is 550 to 600 um.
     - serious
     - The tables are flipped (R180 and MX) so these pins face the band
       below, and the request path is budgeted at 550 um.
     - placed timing of the request path in ``runs/``
   * - M1
     - Lanes at 0.6, 0.6, 0.3 and 0.3 messages per cycle need 1.2 records
       per cycle on port 0.
     - minor
     - A lane pair carries at most one record per cycle, and the workload
       is balanced.
     - bench run ``workload`` (records per port)
   * - M2
     - HBURST, HPROT and HADDR[1:0] would be unread inputs.
     - minor
     - No HBURST or HPROT; a transfer that is not a word gets ERROR.
     - bench run ``r4``
   * - M3
     - Over-used words in the plan.
     - minor
     - Wording fixed.
     - none needed
   * - N1
     - Skew and insertion delay could be read from the sign-off figures.
     - not taken
     - Those figures count registers alone, and the targets include the 20
       macro clock pins, so the project's own script measures them.
     - skew script (after the clock tree)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Lane 0 sends a run of one series, one per cycle, so every slot of its
       bank is reserved and lane 1, which needs a read of another word of
       that bank, is never granted.
     - serious
     - A request that has waited its limit blocks newer grants on its pair
       until it is granted, and the reserved slots drain within three
       cycles.
     - bench run ``starvation``
   * - S2
     - A window write of 500 lands between the read and the write-back of
       an update of +1 on the same word, and is overwritten with 101. A
       window write during the table clearing is overwritten with 0.
     - serious
     - Window accesses go through the pair arbiter, only when the bank has
       no update in flight, and wait for the clearing to end.
     - bench run ``window``
   * - S3
     - With a late first synchronizer stage the fabric logic still sees
       reset at the third edge after release, and a write presented then
       is answered OKAY and lost.
     - serious
     - The first address phase is allowed from the fourth fabric edge.
     - bench run ``resets`` (release at random phases)
   * - S4
     - A header length that disagrees with the packet end makes the framer
       take bytes of the next packet, and a length of 0 hangs the lane.
     - serious
     - A length below 2, above 16 or past the packet's end drops the rest
       of the packet and is counted; decoding resumes at the next start.
     - bench run ``malformed``
   * - S5
     - Lanes 0 and 2 update one series, lane 0 first, while ``rec0_ready``
       is low. Lane 2's record, which holds the newer prices, leaves on
       port 1 before lane 0's, and no field of either record shows which
       is newer, so a consumer that keeps the last record it sees keeps the
       older prices.
     - serious
     - None in the design, because the ports are independent. The interface
       states that records of different lanes have no order and that no
       record field shows the newer one. The integration notes require
       every message of a series on one lane, or a table window read for
       the newest value.
     - bench run ``r1`` (its phases with a held record port)
