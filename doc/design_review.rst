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

Review of release 1.1
---------------------

The table error log of release 1.1 was reviewed before any layout work by a
reviewer who had only its specification (``doc/interface.rst``, Table error
log) and the ECO plan (``doc/eco1.rst``). Bench runs are those of the ECO's
bench, the patched copy of ``tb/`` (``make eco1-src``); sign-off checks are
those of ``signoff/mazurka_ofd_eco1.toml``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The hand-made gates in front of ``config_rdata`` assume that 1.0
       reads exactly 0 at 0x0D8 and 0x0DC and decodes writes by whole
       addresses. If 1.0 had treated unlisted addresses as don't-care, a
       read of 0x0D8 would return the log ORed with another register.
     - serious
     - 1.0's read mux has a default arm of 0 and its write decode compares
       whole addresses. The plan now names sign-off's proofs of the final
       netlist against the patched synthesis and RTL, and its netlist runs
       of the bench, so the gates are proved rather than trusted.
     - sign-off checks ``equiv``, ``rtl`` and ``gatesim``
   * - E2
     - The two new clock gates come from synthesis with their test enable
       on ``scan_en``; tied low in the layout, the 32 log flops would shift
       only when the functional enable happened to be 1.
     - serious
     - Each new gate takes the test enable net of the nearest clock gate of
       1.0.
     - ``make eco1-scan-sim`` (every chain flushed)
   * - E3
     - Log flops next to the AHB slave could join chain 16, which shifts on
       ``fabric_clk``.
     - moderate
     - New flops join only chains whose flops are clocked from the feed
       tree, and the chain list gives the new lengths.
     - ``make eco1-scan-sim``
   * - E4
     - Steering every transfer to 0x0D8 into the start state would turn a
       byte read, an unaligned read or a read during a feed reset into an
       OKAY transfer.
     - moderate
     - The steer term holds the size, the alignment and both domains' reset
       states, so only the map's own refusal changes.
     - bench run ``r4``; sign-off check ``equiv``
   * - E5
     - An OR into the D pin of ``config_rdata`` alone would change the
       register outside a read where 1.0 feeds it back through a mux.
     - moderate
     - The OR term is ANDed with ``config_req``, not ``config_write`` and
       the address.
     - sign-off check ``equiv``; bench runs ``r4`` and ``r10``
   * - E6
     - A stale syndrome could be logged for a side the message does not
       carry, a forwarded update, a window read, or a held valid bit.
     - moderate
     - ``result_uncorrectable`` is loaded from 1.0's ``ecc_poisoned``,
       which is set only for an update's own table read, under the same
       gate as ``result_corrected``; ``result_valid`` is a one-cycle pulse
       per grant. The plan says so.
     - bench run ``r10`` (forwarded updates and window reads of poisoned
       words)
   * - E7
     - Copying the cone of ``result_uncorrectable`` back to 1.0's
       registers would duplicate the syndrome decode on the table read
       data.
     - moderate
     - The cone ends at the register ``ecc_poisoned`` (one inverter a
       table); the plan says so.
     - ``build/eco1/pnr/cells.summary.txt`` (the copied cells)
   * - E8
     - The selection from 16 tables across the block into the log in one
       cycle is tight.
     - moderate
     - It was: the first layout missed setup by 474 ps at SS. The
       selection is written as a tree, and the log's cells are drawn
       together near their mean.
     - sign-off check ``slack``
   * - E9
     - "An event that reaches a log in the same cycle as its clear" can be
       read as the entry loaded at the clear's edge or at the edge before.
     - moderate
     - The specification gives the rule in edges: an entry loaded at the
       clear's edge X is kept, one loaded at X-1 is cleared, and a log
       being cleared takes the lowest table like an empty one.
     - bench run ``sweep`` (the clear race); mutant ``02-clear-wins``
   * - E10
     - An absolute update granted one cycle after its word could be taken
       as forwarded (no read, no log) or as reading.
     - moderate
     - The specification states that it is forwarded and makes no read.
     - none; no bench run aims at an absolute update in the forwarding
       window
   * - E11
     - An update one cycle after a window write could be taken as
       forwarded from the window.
     - moderate
     - The specification states that window accesses never take part in
       forwarding.
     - bench run ``r10`` (the first update of every planted word reads it
       and is logged)
   * - E12
     - Telling 1.0 from 1.1 by the ERROR at 0x0D8 misreads a 1.1 block
       whose feed domain is in reset.
     - moderate
     - The probe must follow a read of ``FEED_STATUS`` with OKAY and bit 0
       set; ``ID`` stays the same.
     - none (software procedure)
   * - E13
     - A poisoned word that takes one more bit error reads an odd syndrome,
       which the code takes for a single error.
     - minor
     - Listed in the specification as a weakness inherited from 1.0.
     - none
   * - E14
     - "Up to eight" events at one edge rests on one grant per lane per
       cycle, which the text did not say.
     - minor
     - The specification states it.
     - bench run ``r10`` (eight tables at one edge)
   * - E15
     - Copied gates and nets could clash with 1.0's names, and a cone
       boundary could miss a register of 1.0.
     - minor
     - Copied cells and nets get the prefix ``eco1_``, and the stage stops
       on any boundary that names no register or port of 1.0 (seen to stop
       on a port named with escaped brackets).
     - the ECO stage itself (``flow/eco1.tcl``)
   * - E16
     - The plan counted about 30 flip-flops for a metal-only change; the
       ECO adds 48.
     - minor
     - Corrected.
     - none

Review of release 2.0
---------------------

Release 2.0's plan was reviewed by a reviewer who had only the
specification's sections on the error log, the identity and the register
map, and the plan's sections on the floorplan, the spare cells, power and
clock (with the clock slew) and the revisions. The reviewer recomputed the
figures from the kit's Liberty and LEF files and timed small cases in the
installed timer. Runs named below are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``set_max_transition 75 -clock_path`` is kept by the timer but
       applied to no pin: ``report_check_types -max_slew`` holds a gated
       clock net at 97.1 ps against Liberty's 320 ps and reports it met, so
       neither repair nor the sign-off command's electrical check holds the
       plan's limit.
     - serious
     - The plan says that the project's clock report is the check. It reads
       the slew at every pin of both clock networks directly, at SS, TT and
       FF in both modes, and ``make signoff`` fails where one is over.
     - ``make clocks`` in ``make signoff``; ``make test-clock-slew``
       (a 10 ps limit fails the report)
   * - R2
     - The plan said that no clock cell's input limit binds, but an
       ``ICGx2`` output reaches 75 ps at SS at about 12 fF (LVT) or 14 fF
       (SLVT), about ten flops with their wire.
     - serious
     - The plan names the gate output as the binding case. The tree builder
       buffers below each gate to the constraints' limit, and the clock
       script then makes the driver of every tree net over 60 ps on
       placement wires one size larger, clock gates included.
     - the clock report of run 030 (worst 66.6 ps at SS after the tree,
       at a gate's clock pin)
   * - R3
     - The spares could not carry a change of 1.1's kind: 154 selection
       cells needed against 96 offered, 151 repair buffers against 128,
       and a 24-flop gated register would take the flops of twelve groups
       behind one ``ICGx2`` driving some 500 um.
     - serious
     - The mix is derived again by kind from 1.1's cells, so each kind
       covers 1.1's count (``OA332x1`` added, 160 buffers). The plan now
       says that the spares carry 1.1's count, not its clustering, and that
       a large gated register stays a base-layer change.
     - floorplan check ``spares_count`` in CI; no metal-only rehearsal was
       made
   * - R4
     - The tie arithmetic did not close: 51 inputs a group, four tie cells
       at 12 each. The spare script also tied only SIGNAL pins, so the
       clock pins of the spare flops and gates floated.
     - moderate
     - Clock pins are tied too, and the tie count follows from the inputs
       (75 inputs, seven ``TIELOx1`` a group).
     - floorplan check ``spares_ties`` in CI; bad cases
       ``floorplan_bad_spares_float`` and ``_fanout``
   * - R5
     - The way to use a spare flop named CLK and the chain, not SE. A
       flop stitched with SE still tied low captures D while shifting.
       Joining a gated or crowded leaf also moves its other sinks.
     - moderate
     - The plan names SE and asks for an ungated leaf with slew to spare.
     - no test: no metal-only change has been made
   * - R6
     - The timer reports the spare flops as unclocked registers, which the
       sign-off command's constrained check might refuse.
     - moderate
     - None needed: the early sign-off on the placed layout with the spares
       passed its constrained check (19 of 19), and the plan says that the
       spare flops are unclocked and beyond test patterns.
     - ``signoff run --early`` in CI
   * - R7
     - The revision ties were protected in synthesis alone. The floorplan
       tool's tie fan-out repair replaced an unprotected tie cell.
     - moderate
     - The flow runs no tie fan-out repair, and the spare script marks the
       four cells don't-touch after global placement. The floorplan check
       finds them by name beside a group.
     - floorplan check ``spares_revision`` in CI
   * - R8
     - Joining a revision bit's net to a tie cell of the other level
       without cutting it from its own makes two drivers, a short from
       VDD to VSS.
     - moderate
     - The procedure cuts the net from its tie cell first, and each bit now
       has its own spare tie cell of the other level beside it.
     - the spare list of the hand-off names the pairs; no metal revision
       was rehearsed
   * - R9
     - The specification said that ``ID`` reads the same at any time, but a
       read during a feed reset ends with ERROR.
     - moderate
     - The Identity section says that ``ID`` is not read during a feed
       reset.
     - bench run ``resets`` reads ``ID`` after every reset
   * - R10
     - The 1.0 and 1.1 probe at 0x0D8 races a feed reset that starts
       between the ``FEED_STATUS`` read and the probe.
     - minor
     - The probe is made between two reads of ``STATUS`` bit 0.
     - no test: the probe is software's and 1.0 and 1.1 are not simulated
       here
   * - R11
     - The register map gave ``ID``'s reset value as 0x4F464420 although
       bits 3:0 follow the metal revision.
     - minor
     - The map gives 0x4F46442M, M the metal revision.
     - fault ``18-metal-revision-one`` (r4 reads 0x4F464421)
   * - R12
     - The derivation quoted the falling arc only, put the 10 ps as a share
       of the skew, and left out the capture side.
     - minor
     - Both arcs are given (74.7 and 76.1 ps), and the hold cost (about
       9 ps at SS between 20 and 75 ps of slew) is stated.
     - plan only
   * - R13
     - At TT the sign-off command holds registers' clock pins to 60 ps,
       and a wire-dominated 75 ps at SS can read about 67 ps at TT.
     - minor
     - The clock report also reads the registers' and macros' clock pins
       at TT against 60 ps.
     - ``make clocks``
   * - R14
     - The reach is Euclidean (43.6 um Manhattan at the farthest point),
       1,088 spare cells are not under 1% of the block, and 1.0's count
       was given as both 83,427 and 83,447.
     - minor
     - The plan states the metric, gives 1.1%, and counts standard cells
       without the 20 macros.
     - plan only
   * - R15
     - The 64 spare flops lie on no chain, so a chain check or the shift
       simulation that counts every flop would fail, and test patterns
       can't reach them.
     - minor
     - The floorplan check leaves the spare flops out of
       ``scan_every_flop`` and counts them apart. The shift simulation
       reads the stitch report, which is written before the spares exist.
     - floorplan check ``scan`` in CI; ``make scan-sim``

Review of release 2.1
---------------------

Release 2.1's change was reviewed by a reviewer who had only the new and
changed sections of the specification (the drop rule, Last dropped type,
Identity, Resets, the register map), the ECO's plan (``doc/eco2.rst``) and
the base-layer plan's sections on the spare cells, the revision ties and
the clock slew. The reviewer read no source and ran nothing. Review R5 and
R8 of release 2.0 (using a spare flop, and moving a revision bit to its
spare tie) are covered by this change's runs: E4, E5, E6 and E12.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The new flops are named ``spare_NN_SDFHx1_N`` and store through QN,
       so the equivalence check might leave them without a partner and
       pass with their fan-out unproved. Against 2.0's synthesis it did
       report 21 registers without a partner.
     - serious
     - The check is run against the synthesis of 2.1's RTL, where it pairs
       every new flop with its RTL register (no register without a partner,
       no point unproved), and against the RTL. A fault swaps two pins of
       one new gate in the final DEF and must fail the check.
     - sign-off ``equiv`` and ``rtl``; fault ``eco_31_pins_swapped``
   * - E2
     - The reply register takes its next value ORed with the late word, so
       a select two cycles long, or a reply register that holds in the
       select cycle, would merge two words.
     - serious
     - The select is set only in the cycle after ``config_req``, which the
       bridge raises for one cycle a transfer, and the reply loads in that
       cycle (``config_done`` follows ``config_req`` by one cycle for every
       read). The RTL has exactly this structure, and the netlist is proved
       equal to it. A select delayed by up to three more cycles is not
       seen at the ports (``tb/README.rst``).
     - bench runs ``malformed`` and ``sweep`` (every register read while
       ``LAST_DROPPED`` is full, reads during drops); ``equiv``
   * - E3
     - A tap buffer stands up to 45 um from the driver, so a tapped net of
       2.0 gains a wire stub. The read data register's path had 58 ps.
     - serious
     - The change taps no net of the read mux (the word goes to the reply
       register), and where a tapped net keeps loads of 2.0 the change
       hangs on one buffer. The ECO stage times every path of 2.0 again on
       the extracted layout.
     - the ECO stage's routed line (setup 14.8 ps against 2.0's 15.0, no
       negative endpoint); sign-off ``slack`` at every corner and mode
       (run 036)
   * - E4
     - Leaves are taken without a slew or load budget, and several flops
       can land on one leaf.
     - serious
     - The clock report reads every clock pin of the final layout at SS,
       TT and FF in both modes against the 75 ps limit and fails over it.
       A leaf is taken only under the tree's ungated root
       (``clknet_leaf_*_feed_clock_tree*``); no cap per leaf was set.
     - ``make clocks`` in ``make signoff`` (run 036)
   * - E5
     - Hold in shift mode is not timed by the ECO stage, and its hold
       repair has no failure rule.
     - serious
     - Sign-off times hold at FF in both modes, and the stage repairs any
       negative endpoint of functional mode. A stage that leaves negative
       hold passes it on to sign-off, which fails. The shift simulation is
       zero-delay.
     - sign-off ``slack`` (shift mode at FF); ``make scan-sim`` on the
       final database with the ECO's chain list
   * - E6
     - Each inserted flop inverts the rest of its chain, and two new flops
       may cut the same link.
     - moderate
     - A second flop after the same neighbour goes in between the
       neighbour and the first, so every link keeps one driver. The chain
       list carries the new lengths, the shift simulation flushes every
       chain through it, and the hand-off traces the chains from the final
       DEF and compares them with that list.
     - ``make scan-sim``; ``make handoff`` (chain trace)
   * - E7
     - The map steering must decode select, ready, transfer, size,
       alignment and the whole address, in the right states only.
     - moderate
     - It ANDs ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans[1]``,
       ``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0, ``ahb_haddr[11:2]`` =
       0x038, the idle or second error state, the fabric-side feed reset
       flag of 2.0's synchronizer and the fabric reset, and proves it equal
       to the RTL's map. Bursts (SEQ) to 0x0E0 are not in the bench.
     - ``equiv``, ``rtl``; bench run ``r4`` (unmapped addresses 0x0E4 and
       0x0E8)
   * - E8
     - The read mux and write decode were never defined at word 0x038, and
       the select must stay off at 0x1E0.
     - moderate
     - The specification says that a write to ``LAST_DROPPED`` ends with
       OKAY and changes nothing. The write decode compares whole
       addresses, and the select decodes bits 9:6 as the RTL does.
     - bench (writes to the register, all registers read back); fault 30
       (the word at 0x1E0)
   * - E9
     - ``win_type`` might belong to the next message.
     - moderate
     - A drop needs the window to advance, and the window register is
       clocked in the same cycle, so the type is the dropped message's.
       A lane decides one message a cycle (specification).
     - bench run ``malformed`` (every type on every lane between enabled
       messages); fault 26 and 27 (a cycle late or early)
   * - E10
     - The frozen check compares DEFs, not mask layers, and 2.0's spare
       check would fail on used spares.
     - moderate
     - Sign-off's frozen check is the judge (base layers, pins, outline);
       the project writes no check of its own for it. The GDS is merged
       from the same cell layouts at the same places. No layer-by-layer
       comparison of the two GDS files was made. The hand-off spare list
       marks each spare used or free, and the floorplan check reads 2.1's
       layout with ``--after-change`` (its first form failed on the used
       spares in run 036b).
     - sign-off ``frozen``; ``make handoff``; floorplan check
   * - E11
     - The choice of spares is greedy, and a net may find no buffer in
       reach.
     - moderate
     - The order is fixed, so the stage repeats exactly (trial g of run 035
       and run 036 alike). Nets left without a buffer are listed in the
       stage's summary; timing, slew and capacitance are then judged on the
       extracted layout.
     - run 035; sign-off ``electrical`` and ``slack``
   * - E12
     - The revision bit's move is shown only by the value read.
     - minor
     - ``ID`` is read by the bench on the final netlist, and ``rtl``
       compares the netlist with the RTL's metal revision 1.
     - sign-off ``gatesim``, ``rtl``; fault 18 (metal revision 0)
   * - E13
     - Some sentences of the specification could not be tested as written
       (a read that "sees" two registers; the first read after a feed
       reset).
     - minor
     - Both are written again in terms of reads.
     - specification only
   * - E14
     - Routed detours and antennas are taken on trust.
     - minor
     - The kit has no antenna rules (sign-off's antenna check is not
       applicable). Routed against estimated length was not reported.
     - sign-off ``routing`` and ``drc``

Review of release 3.0
---------------------

Release 3.0's plan was reviewed by a reviewer who had only its changed
sections: the floorplan and outline, the spare cells, power and clock with
the clock slew, the wire capacitance, the stage margins, how the set-up's
figures are checked, and the summary of the fifth wire-capacitance attempt
(run 040). The reviewer read the scripts that those sections name and ran no
tool on a layout. Fifteen findings came back. The text faults (R3-10, R3-11,
R3-12, R3-15 and the promise of R3-2) are fixed in the plan. The others are
open at this release and listed with what would cover them. None of them
was seen to break the layouts of runs 041b and 041c.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The extracted result that every stage margin is measured against is
       the slack after the ECO, and the ECO repairs to its own aim of 15 ps
       (routing margin 5 ps plus the 10 ps reserve). Where the ECO binds,
       the reference sits at its aim: 15.0 ps on 2.0 and on 3.0. The
       routing stage's margin of +5 ps has the other sign than its measured
       drift on 1.0, 2.0 and 3.0 (-4.8, -15.3 and -13.9 ps).
     - high
     - Measure the drifts against the extraction of the routed layout before
       the ECO changes any cell, refit the layout margins to it, and have
       the check fail where the reference lies within 1 ps of the ECO's aim
       after the ECO changed cells.
     - open; the comparison against sign-off's own slack (within 30 ps)
       still bounds each stage
   * - R3-2
     - The 3.0 mix holds 96 AND and OR cells against the 111 that 1.1's
       change took and 128 OA332 and AO21 against its 154, but the plan
       said that the spares carry 1.1's count of each kind.
     - high
     - The plan now gives what a change of 1.1's size would lack and build
       from smaller cells. Restoring the counts would exceed 2.0's spare
       area.
     - plan text fixed; a mapping of 1.1's and 2.1's change onto the spare
       kinds alone is not made
   * - R3-3
     - The reason for dropping AND4 and AO222 said that an OA332 or AO21
       serves as well. An OA332 gives at most an AND3, so an AND4 takes two
       or three cells, and an AO222 two AO21 and an AND2. A repeat of 2.1's
       change takes about 25 cells where it took 10.
     - medium
     - Keep an AO222 in some groups, or count the substitutes into the mix.
     - open
   * - R3-4
     - A spare flop joins "the nearest chain", which near the west edge can
       be the fabric_clk chain, so a feed flop would shift across two trees
       (about 307 ps against 63 ps of insertion), a hold hazard in shift
       mode. An ungated leaf with slew to spare may also lie far from a
       group, since 92% of the registers sit behind gates.
     - medium
     - Join the nearest chain of the flop's own clock, and list the nearest
       ungated leaf of each group with its distance and slew headroom in
       the spare list.
     - open; 2.1's ECO stitched every new flop into a feed chain
       (``scripts/eco2_patch.py``)
   * - R3-5
     - The clock report does not fail when a mode's SDC gives no clock-path
       limit or gives it through a variable; it then prints the slew with
       no verdict.
     - medium
     - Fail on a mode without a limit and resolve variables.
     - open; ``make test-clock-slew`` covers only a lowered limit
   * - R3-6
     - The set-up's period check rejects only an SDC period longer than the
       specification's, so a period written in ns (0.943) or one of 900 ps
       passes, ``make SDC_FILE=...`` bypasses it, and ``shift.sdc`` is not
       checked.
     - medium
     - Require the period to equal the specification's, have the stages read
       only the SDC that the set-up checked, and check ``shift.sdc``.
     - open; ``make test-tech-clocks`` covers a longer period
   * - R3-7
     - The placement density (0.30) and the neighbour spacings rest on run
       022's layout. 3.0's cell area would fill about 0.23 to 0.25 of the
       band's free area, so the logic may gather on 75% to 80% of the band.
     - medium
     - Derive the density from the netlist's area and a stated repair
       growth, and refit the spacings on a 3.0 layout.
     - open; the wire figure of 3.0 is open (``signoff/pending``)
   * - R3-8
     - The macro trees are balanced to the registers' median at the slow
       corner only, and the report judges skew at SS and for feed_clk only.
       The delay chains are SLVT BUFx2, so the tables' offset may move at
       FF, where their address and enable hold binds.
     - medium
     - Report and limit the macro offset at every corner.
     - open; sign-off's slack and electrical checks time the table pins at
       every corner
   * - R3-9
     - The derived outline shrinks the core by 0.864 um, re-spreads the south
       pins and moves the block's footprint against 2.x's, for 0.2% of area.
     - medium
     - Declare the footprint change in the hand-off notes.
     - ``doc/integration.rst`` (release 3.0)
   * - R3-10
     - The spare grid's pitch, the table tree's branch lengths and the free
       band's area were given on 1.0's and 2.0's outline.
     - low
     - Taken from 3.0's floorplan (55.2 um, 110.4 um, 54,651 um2).
     - plan text fixed
   * - R3-11
     - 2.1's spare use added up to 255 (21 flops, 135 gates, 99 buffers),
       not the 250 used.
     - low
     - Recounted: 21 flops, 114 gates, 99 buffers (25 of them gates), 2 delay
       cells and 14 high ties.
     - plan text fixed
   * - R3-12
     - The correlation limit read as 25 ps in one place and 30 ps in another,
       and the set-up's table still gave the synthesis margin as open.
     - low
     - One limit (30 ps, as the check uses) and the margin of 40 ps.
     - plan and flow notes fixed
   * - R3-13
     - The clock slew limit of 75 ps is rounded up from its derivation
       (74.75 ps on the falling arc), which lets a slow edge move a launch by
       10.04 ps against the stated 10 ps.
     - low
     - Call the limit rounded, or lower it to 74 ps.
     - open; the limit is the constraints' and sign-off's
   * - R3-14
     - The set-up checks only the clock buffers BUFx12 and BUFx8 against the
       kit, bars SLVT clock gates and says that gates stay LVT, while the
       clock script uses BUFx16f, BUFx12f, BUFx24, BUFx10, BUFx2 and ICGx5,
       all SLVT.
     - low
     - Put every master that the clock script uses into the set-up and check
       it against the kit.
     - open
   * - R3-15
     - The revision ties are moved beside the group nearest to their own
       mean position, while the plan said nearest to their loads.
     - low
     - The plan now says what the code does.
     - plan text fixed

Review of the tables' write-back queue
--------------------------------------

The write-back queue changes the pipeline of release 3.0, so it was
reviewed by a reviewer who had no part in it, with the requirements, the
changed plan sections (Pipeline, Arbitration, the rate runs and the
EXTRACTORS paragraph), the interface's Update order and Table window, the
two changed RTL files and the pending row of the one-bank limit. The
reviewer wrote a unit bench of the crossbar and the sixteen update units
with a reference that applies each update and window access at its grant
edge, ran 1,020 seeded runs of it with window accesses aimed at queued
words, poisoned and corrected words and a feed reset with full queues, and
found no stale read, lost write-back or overflow. The aging worst case
built in that bench gives exactly 17 cycles for the window and 16 for a
lane. Seven findings came back, none of them a fault of the queue's
function.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q-1
     - The queues add 1,915.9 um2 of cells at the floorplan. At 52% the die
       would be about 137,000 um2, over the specification's 134,000, and
       no document said that the floorplan now caps the die and runs at
       53.3%.
     - medium
     - The plan's Floorplan section derives the capped outline and gives
       53.3% against 52%, and the README's target row says so. A queue of
       three would save about a quarter of the queues' area but refuses
       six times as many random reads (model/queue_depth.py); no depth
       gets back to 52% within the die limit.
     - floorplan check in CI (within 2 points of 52%)
   * - Q-2
     - The feed clock's latest register moved from 297.2 ps (run 041d) to
       332.7 ps at SS, and the clock slew was 84.8 ps before the ECO. The
       queues add 3,264 registers and 64 clock gates in the tables' row.
     - medium
     - The tree is now built to 50 ps of slew on estimated wires: 72.3 ps
       at SS, 49.2 ps at the registers' clock pins at TT against sign-off's
       60 ps, and 29.9 ps of skew at SS (run 042c). The insertion delay,
       324.3 ps, stays in the pending row.
     - open for the insertion delay: clock report, ``signoff/pending``
   * - Q-3
     - The late grant now reaches the table's write enable, its address
       select and the 64 slot gates' enables. After the ECO timing is met
       by 14.3 ps (3.0 before the queue: 15.3 ps), with 8 of the 10 worst
       endpoints at table pins. Synthesis's estimate fell from +55.3 to
       +27.2 ps, so with its 40 ps margin the synthesis stage lies 27 ps
       from the extracted result against the 30 ps limit.
     - low
     - Load a slot on any due write-back (``result_valid`` with the slot
       chosen), which takes the grant off the gate enables; measure the
       synthesis margin again.
     - open; sign-off slack check and ``make correlate``
   * - Q-4
     - The interface's rule for the queue (a word gained per cycle with a
       read and a due write-back, lost per cycle with neither) predicted
       a grant at cycle 12 where the RTL grants at 9, because a write-back
       that goes to the table at once drops the queued copy of its word.
       Replacing, the cycle after a window write and the drain order were
       not stated.
     - low
     - The interface now states replacing, dropping, when a queued word is
       written and that the order is free.
     - interface text fixed
   * - Q-5
     - The interface said that only cycles with room for the lane's result
       count as waiting, while the crossbar counts every cycle in which
       the head is presented, as the plan says.
     - low
     - Sentence removed.
     - interface text fixed
   * - Q-6
     - The plan said that no testbench run builds the 17-cycle case, but
       the reviewer's unit bench does.
     - low
     - The unit bench is a project test (``make test-queue``).
     - ``make test-queue``
   * - Q-7
     - The testbench notes gave 24 cycles for the starvation run, which
       gives 23.
     - low
     - Corrected.
     - starvation run
