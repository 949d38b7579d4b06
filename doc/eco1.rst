ECO 1: the table error log (release 1.1)
========================================

Release 1.1 adds the table error log of ``doc/interface.rst`` (Table error
log) to the routed layout of release 1.0 as an engineering change order.
Release 1.0's RTL, testbench, model and scripts stay as they are, so that
``make`` still rebuilds 1.0's final layout byte for byte. Everything that
1.1 changes in them is the patch ``eco/eco1.patch``, which make applies to a
copy of the sources in the build folder.

The change in the RTL
---------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``ofd_bank_update``
     - A new register ``result_uncorrectable`` beside ``result_corrected``,
       in the result register group (edge G+2, clock gate
       ``u_result_gate``): the syndrome of the update read at G was
       uncorrectable. It is not the record's poisoned flag, which forwarding
       and the absolute flag change.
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
``result_corrected`` and ``result_word`` of each bank) and the new
``result_uncorrectable``, so the new logic hangs on register outputs and
never on the table read path: the merger's requests into the tables, the
block's worst path, gain no load.

The change in the layout
------------------------

1.0 has no spare cells, so the change is a placement-preserving ECO rather
than a metal-only one. A metal-only change would have needed spare gates and
flip-flops placed and tied off in 1.0 (about 30 flip-flops, two clock gates
and a few hundred gates near the banks and the configuration), which 1.0 does
not have.

The ECO stage (``flow/eco1.tcl`` with ``scripts/eco1_patch.py``) starts from
1.0's final database, rebuilt from the frozen sources and checked against
run 024's hash of the final DEF:

1. The patched RTL is synthesized with the flow's own synthesis script.
   The new registers (the 16 ``result_uncorrectable`` and the 32 bits of the
   logs) and the log's two clock gates are the ones that 1.0's netlist
   lacks; their fan-in cones in the patched netlist, back to registers and
   ports that 1.0 has, are the log's cells. They are copied into the
   database with the patched netlist's register names, and the flip-flops
   as the scan flip-flops of the flow.
2. The read path and the address map are rewired by a few gates each, in
   front of the D pins of ``u_config.config_rdata`` (bits 31, 14 and 13:0)
   and ``u_ahb.state``: 1.0 reads 0 there at the two new addresses, so an
   OR of the selected log word gives the patched read mux, and a transfer
   to the new addresses is steered to the start state rather than to the
   error response.
3. Each new cell is placed at the centre of the pins it connects, on free
   sites (the fill between 1.0's cells is taken out and put back), and
   legalized with every 1.0 cell locked.
4. ``result_uncorrectable`` is clocked from its bank's gated result clock,
   and each log's clock gate from the nearest leaf of the register tree.
   The new flip-flops join the scan chain of their neighbourhood, and the
   chain list is updated for the shift run.
5. Only the nets whose pins changed are routed again, then the layout is
   extracted as sign-off extracts it, and repaired where the change reaches.

Sign-off
--------

``signoff/mazurka_ofd_eco1.toml`` includes the locked limits unchanged and
adds a ``[frozen]`` table that starts at 1.0's final database and keeps
ports, pins, pin order, outline and placement, with ``except`` only for the
ECO's own cells and nets. Its own targets, as goals: no 1.0 cell moved or
removed, cells added within twice the count that synthesis gives the
patched logic, and the checks of 1.0: setup and hold in both modes at every
corner, IR drop, DRC, LVS and routing.
