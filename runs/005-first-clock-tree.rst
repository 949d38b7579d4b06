005: first clock tree and hold repair
=====================================

This run took the detailed placement of run 004 (EXTRACTORS = 6, 91,170
placed cells) through a first ``flow/cts.tcl`` and ``flow/global_route.tcl``.
It stopped at global routing because the cell count went over the ceiling of
100,000, so it was not routed.

What went wrong
---------------

The first tree used the tree builder's default slew aim (37.5 ps at the
registers) and put the root buffer where the builder chose, 98 um from the
west pin. Hold repair then ran with a margin of 0 and every buffer of the kit
free. It added 8,494 cells, almost all ``BUFx2_ASAP7_75t_R``. Sorted by what
they drive, 6,900 sit on the scan chains (QN to SI), 830 on functional D pins
and about 110 at table inputs. A typical chain hop misses hold at the fast
corner by 8 to 10 ps, because the two flops hang on different gated branches::

    g_bank[5].u_update.result_word[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    250.6
    g_bank[13].u_update.ecc_word[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    clock reconvergence pessimism                                         -13.8
    library hold time                                                       7.1
    slack (VIOLATED)                                                       -9.4

A BUFx2 gives only about 10 ps at the fast corner, so each hop took one to
three of them. Repair at global routing then added 6,273 more cells for a
single failing end (-0.04 ps), because a margin of 0 also pads every end that
meets hold narrowly. The macros were joined to the tree through one buffer fed
from the nearest ungated leaf, which for the tables was up to 190 um away, so
the table clocks arrived about 100 ps after their registers
(``macro_clock_buffer_15`` alone took 98 ps).

Fixes for the next run
----------------------

- Hold repair offers only the kit's HB delay cells and bars the plain buffers
  while it runs. An ``HB4xp67`` takes the same rows as a ``BUFx4`` and gives
  several times the delay of a BUFx2.
- Hold repair mends only the ends that miss, set by the layout tool's own
  option in ``tools/layout_options.tcl``.
- The leaves aim at 60 ps of slew at the slow corner, which saves a level.
- The root buffer is placed at the centre of the feed_clk sinks, and the tree
  builder buffers the trunk from the west pin to it.
- Each macro gets one buffer beside its clock pins, fed from the ungated tree
  net whose timed arrival best matches the registers around the macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006 (same placement)
   * - cells after the tree
     - 101,151
     - 95,001
   * - hold cells after the tree
     - 8,494
     - 2,152
   * - cells after global routing
     - 101,638
     - 95,063
   * - setup WNS after the tree
     - +8.8 ps
     - +5.6 ps
   * - tree latency at the slow corner (tree builder's figure)
     - 390.0 to 411.5 ps
     - 369.2 to 391.3 ps

Not checked
-----------

The run was not routed, and the clock report was not run on it.
