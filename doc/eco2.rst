ECO 2: the last dropped type (release 2.1)
===========================================

Release 2.1 adds ``LAST_DROPPED`` (``doc/interface.rst``, Last dropped type)
to release 2.0 as a metal-only change. Every cell of 2.0 stays where it is,
with its master and orientation, fill included. The new logic is made of
2.0's spare cells (``doc/plan.rst``, Spare cells), and only the wires and
vias of M1 to M7 change. ``ID`` reads 0x4F464421, because the change also
moves metal revision bit 0 to its spare tie.

The checkout's RTL, model and bench are 2.1's. Release 2.0's sources are
rebuilt from it by ``release/2.0/tree.patch`` (``make release-2.0``), whose
final DEF must be run 032's byte for byte (``release/2.0/final.sha256``).
That DEF's database is where the change starts.

The change in the RTL
---------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``ofd_config``
     - ``last_dropped_type`` (4 bits a lane) and ``dropped_since_clear``
       (a bit a lane), loaded with each lane's ``ev_dropped`` from the
       framer's ``win_type``, and cleared by ``feed_rst`` or the counter
       clear. A select register ``last_dropped_select`` is set in the
       cycle after a read of word 0x038 outside the layout table, and
       ``config_rdata_late`` carries the word while it is set.
   * - ``ofd_ahb_bridge``
     - The reply register takes ``config_rdata_late`` ORed into its next
       value, so a read of 0x0E0 answers with the word one feed cycle after
       the read mux.
   * - ``ofd_ahb_slave``
     - The map lists word 0x038.
   * - ``ofd_rev_tie``
     - Metal revision 1.
   * - ``mazurka_ofd``
     - The wiring of ``win_type`` and ``config_rdata_late``.

The read mux and the read data register of 2.0 are left alone. That
register had 58 ps of setup slack at SS in 2.0, and a first trial that ORed
the word into its D pin through a spare missed by 148 ps. The reply register
has over 600 ps of slack, so the word goes there a cycle later, through its
own select register. The reply is taken at least two feed cycles after the
read mux, so software sees no difference.

Every register that the change taps is one that 2.0 has: the framers'
``ev_dropped`` and ``win_type``, the bridge's ``config_req``,
``config_write`` and ``config_addr``, the AHB slave's ``state``, both reset
synchronizers, and the counters' synchronous reset net (the OR of the feed
reset and the clear, ``u_config._05586_``), which the change shares rather
than decoding ``CTRL`` again. Sign-off's equivalence check proves that net,
as it proves every gate of the change.

The patch
---------

``scripts/eco2_patch.py`` writes the patch from 2.0's final netlist, as a
list of functions with the pins they join. Each register's QN is its
complement, so the patch takes every literal in the polarity that QN gives.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Type bit (16)
     - the complement of the hold mux, ``(~ev | ~type) & (ev | ~q)``, an
       OA332 with one term tied high; a NOR with the reset gives the next
       value; a scan flip-flop
   * - SEEN bit (4)
     - ``~ev & ~q`` from any AND of the group, a NOR with the reset, a scan
       flip-flop
   * - Read select
     - the address decode of word 0x038 outside the layout table, the read
       request and the select flip-flop, two inverted copies of its QN
   * - Reply merge (20)
     - an inverter for the field and an ``d | (s & t)`` gate (AO21, AO222 or
       an OA332 of two terms) in front of each reply register's D pin
   * - Address map
     - a well-formed transfer to word 0x038, taken in the idle or second
       error state with both domains out of reset, is steered to the start
       state in front of the three state registers' D pins. Every other
       transfer there keeps 2.0's ERROR
   * - Metal revision
     - bit 0's net leaves its low tie for ``revision_spare_0``, the high tie
       beside it (review R8)

Each function lists the ways to make it from the spare kinds of a group
(an AND2 from AND2, AO21, AO222, OA21, AND4 or OA332, an inverter from INV,
NAND2 or XOR2, and so on), with the pins tied high that a way needs, taken
from the group's own high tie. A group holds one AO222 and three OA332, so
without the ways the change spread over every group of the band.

Choice of spares
----------------

The stage (``flow/eco2.tcl``) finds the spares by query, as
``spare_NN_KIND_N`` cells with their inputs on the group's low ties:

1. Every cell of the patch is drawn to the mean of its pins, on 2.0's
   drivers and on the other cells of the patch, thirty times over.
2. The flip-flops choose first, two a group being the scarcest kind, each
   the free one nearest its place.
3. The other cells follow one at a time: the next is the one with the most
   pins on 2.0's cells or on cells already chosen, and it takes the nearest
   free spare among all its ways.
4. Long nets get buffers from the spares: a net of six loads or more over
   100 um becomes a tree halved along its longer side; a weak driver over
   60 um gets a buffer beside it; and where the change taps a net of 2.0
   that keeps loads of its own, the change hangs on a buffer beside the
   driver, so that 2.0's paths see one more pin. A buffer further than
   45 um from its place is not taken.

``eco2.spares_used.txt`` and ``eco2.spares_left.txt`` in the stage's folder
list the spares taken and those left by kind. The hand-off's spare list is
written from the final layout.

Clock and scan
--------------

The register loads in every cycle, so each new flip-flop is clocked
ungated: it takes the leaf net of the tree (``clknet_leaf_*_feed_clock_tree*``)
that clocks the nearest register of 2.0 on an ungated leaf. The clock report
reads the slew of every clock pin again on the final layout against the
75 ps limit (review R5).

Each new flip-flop joins the feed chain (0 to 15) of its nearest feed chain
flip-flop, right after it, and takes that flip-flop's scan enable net, so
full scan stays full. A link that a long net's buffer would carry stays on
the flip-flop unless that buffer is a true buffer, so every chain runs
through flip-flops, buffers and inverters alone. The chain list with the new lengths
(``chains.txt``) drives the shift simulation of the final layout, and the
hand-off's chain list is traced from the final DEF.

Routing and repair
------------------

The wires of every touched net of 2.0 (the spares' tie nets, the tapped
nets, the rewired D pins, the clock leaves, the scan links) are destroyed,
global routing runs on them incrementally, and the detailed router routes
them. The stage stops when the router leaves any violation. The layout is
extracted as sign-off extracts it and timed at SS and FF; an endpoint with
negative hold slack gets the nearest free spare delay cell (HB1, else
BUFx2) in front of it, and the changed nets are routed again, at most
twice. Setup repair has nothing but spares and wires to work with, so the
placement of the patch carries it.

Sign-off
--------

``signoff/mazurka_ofd.toml`` is 2.1's configuration. Its ``[frozen]`` table
starts at 2.0's final DEF and keeps ports, pins, pin order, outline and
base layers, so sign-off judges that only the metal changed. The rest are
2.0's checks on 2.1's layout, with ``files.synth`` the synthesis of 2.1's
RTL, which the equivalence check compares register by register with the
final netlist. Mutants of the new logic are faults of the configuration
(``tb/faults/19`` to ``30``), and fault 31 swaps two pins of one new gate in
the final DEF, which the equivalence check must catch. The project's
floorplan check reads the final layout with ``--after-change``: a spare
whose output drives loads carries the change, and the free ones must still
be tied off with their outputs open.
