ECO 1: the table error log (release 1.1)
========================================

Release 1.1 adds the table error log of ``doc/interface.rst`` (Table error
log) to the routed layout of release 1.0 as an engineering change order.
Release 1.0's RTL, testbench, model and scripts stay as they are, so that
``make`` still rebuilds 1.0's final layout byte for byte. Everything that
1.1 changes in them is in the patches ``eco/1-rtl.patch`` (RTL) and
``eco/2-bench.patch`` (model, case generator and testbench), which make
applies in name order to a copy of the sources in ``build/eco1/src``
(``make eco1-src``), where the model then writes the bench cases again.
``eco/design.json`` describes the patched design for sign-off, and
``eco/mutants/`` holds deliberate bugs of the new logic that the bench must
catch.

Since release 2.0 the checkout's own sources are 2.0's, with the log in the
RTL. The ECO's targets named here (``make eco1`` and the others of
``mk/eco1.mk``) now run in the tree of 1.1's sources that ``make
release-tree`` rebuilds from this checkout (``doc/flow.rst``, Releases), for
example ``make -C build/release/1.1/tree eco1``, or ``make release-1.1``
from the root, which also checks the ECO's final DEF against run 027's.

The change in the RTL
---------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``ofd_bank_update``
     - A new register ``result_uncorrectable`` beside ``result_corrected``,
       in the result register group (edge G+2, clock gate
       ``u_result_gate``), loaded from 1.0's register ``ecc_poisoned``: the
       update read at G was uncorrectable. Like ``ecc_corrected`` it is set
       only for an update's own table read, never for a forwarded update, a
       side the message does not carry (that table has no grant) or a window
       read (which has no grant either). It is not the record's poisoned
       flag, which forwarding and the absolute flag change. Each of the 16
       tables has its own unit, so ``result_valid`` (a one-cycle pulse per
       grant), ``result_corrected`` and ``result_word`` exist per table.
   * - ``ofd_error_log`` (new, ``u_error_log``)
     - The two logs. Each takes, at edge G+3, the table of lowest number
       whose ``result_valid`` and flag are set, and forms side, series and
       valid from the table number and ``result_word``. Each log is one
       16-bit register behind its own clock gate, enabled by a feed reset,
       a clear, or an event while the log is empty.
   * - ``ofd_config``
     - The clear (``CTRL`` bit 1) as an output, and two more words in the
       read mux at word addresses 0x036 and 0x037.
   * - ``ofd_ahb_slave``
     - The address map lists word addresses 0x036 and 0x037.
   * - ``mazurka_ofd``
     - The wiring.

The log reads only registers that 1.0 has (``result_valid``,
``result_corrected`` and ``result_word`` of each table) and the new
``result_uncorrectable``, whose input is 1.0's register ``ecc_poisoned``.
The new logic therefore hangs on register outputs and never on the table
read path: the merger's requests into the tables, the block's worst path,
and the syndrome decode gain no load. The tapped registers' own paths (the
write-back address from ``result_word``, the forwarding selects) each gain
one gate input.

The change in the layout
------------------------

1.0 has no spare cells, so the change is a placement-preserving ECO rather
than a metal-only one. A metal-only change would have needed spare gates and
flip-flops placed and tied off in 1.0 (48 scan flip-flops, two clock gates
and about 420 gates near the tables and the configuration, and room for the
repeaters of the taps across the block), which 1.0 does not have.

The ECO stage (``flow/eco1.tcl`` with ``scripts/eco1_patch.py``) starts from
1.0's final database, rebuilt from the frozen sources and checked against
run 024's hash of the final DEF:

1. The patched RTL is synthesized with the flow's own synthesis script.
   The new registers (the 16 ``result_uncorrectable`` and the 32 bits of the
   logs) and the log's two clock gates are the ones that 1.0's netlist
   lacks; their fan-in cones in the patched netlist, back to registers and
   ports that 1.0 has, are the log's cells. They are copied into the
   database with the patched netlist's register names, and the flip-flops
   as the scan flip-flops of the flow. Every other copied cell and net gets
   the prefix ``eco1_``, and every boundary must name a register or port
   that 1.0's database has, or the stage stops.
2. The read path and the address map are rewired by a few gates each, in
   front of the D pins of ``u_config.config_rdata`` (bits 31, 14 and 13:0)
   and ``u_ahb.state``. 1.0's read mux gives exactly 0 at word addresses
   0x036 and 0x037 (its default arm), and its write decode compares whole
   addresses, so neither reads nor writes there reach another register. The
   selected log word is ANDed with the read request (``config_req`` and not
   ``config_write``) and the address, and ORed into the D pin, so the
   register changes only where 1.0 loads it for a read. The read mux
   decodes address bits 9:6 only as "the layout table or not", so the
   select does the same, and the patched read mux answers at the same
   aliases (0x1B6 like 0x036) that the AHB slave never passes. The merge
   gates stand at the register, because its read path had 50 ps of setup
   slack in 1.0. A transfer to the
   new addresses is steered to the start state only where 1.0 refuses it
   for the map alone: a word transfer (``ahb_hsize`` 2, ``ahb_haddr[1:0]``
   0) with the feed domain out of reset and the fabric domain out of reset.
   Every other transfer there keeps 1.0's ERROR.
3. Each new cell is placed at the centre of the pins it connects, on free
   sites (the fill between 1.0's cells is taken out and put back), and
   legalized with every 1.0 cell locked.
4. ``result_uncorrectable`` stands beside its twin ``result_corrected``
   and takes that register's leaf of the gated result clock. Each log's
   clock gate drives its 16 flops directly, one buffer level less than 1.0's
   gated registers have, so it hangs on the leaf, among those of the 24
   nearest clock gates of 1.0, that brings its flops closest to the
   registers' median arrival at SS; its test enable is on ``scan_en`` as
   every gate of 1.0 has. The log's own cells are drawn together to a
   quarter of their spread about their mean, so that only the taps from the
   tables run across the block. Each new flip-flop joins the feed
   chain (0 to 15, never the fabric chain 16) of its nearest feed scan
   flip-flop, right after it, and the chain list is updated with the new
   lengths for the shift run, which flushes every chain.
5. Only the nets whose pins changed are routed again, then the layout is
   extracted as sign-off extracts it, and repaired where the change reaches:
   repair sizes the new cells and buffers nets of failing paths, with 1.0's
   cells held. Cells of 1.0 on paths that still miss go to the SLVT flavour
   of the same footprint, which keeps their place and wires (cells_resized
   in sign-off's frozen figures).

Sign-off
--------

``signoff/mazurka_ofd_eco1.toml`` includes the locked limits unchanged and
adds a ``[frozen]`` table that starts at 1.0's final database and keeps
ports, pins, pin order, outline and placement, with ``except`` only for the
ECO's own cells and nets. Its own targets, as goals: no 1.0 cell moved or
removed, cells added within twice the count that synthesis gives the
patched logic, and the checks of 1.0: setup and hold in both modes at every
corner, IR drop, DRC, LVS and routing. As for 1.0, sign-off proves the ECO's
final netlist equal to the patched synthesis (``equiv``) and to the patched
RTL (``rtl``), register by register, and runs the patched bench on both
netlists (``gatesim``), so the hand-made gates of step 2 are proved, not
taken on trust.
