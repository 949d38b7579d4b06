034: the extra buffers of 2.0's clock tree
==========================================

Run 030 left one question open. Release 2.0's register tree of ``feed_clk``
had about 540 more buffers than 1.0's even in the trial without the 75 ps
clock-path limit (1,643 against 1,101), and its leaves mostly drove 8 to 16
sinks where 1.0's drove 16 to 47. The buffers turn out to be the price of the
tree builder's balancing to its skew bound, which on 1.0's release placement
happened to cost nothing.

We ran the clock stage alone on copies of the two detailed placements, 1.0's
of run 024 and 2.0's of run 030e, at four threads in a folder of our own. Each
trial takes the macro clock pins off, puts the root at the centre of the sinks
and calls the tree builder as ``block/clock.tcl`` does (``-max_skew 15
-max_slew 60``, SLVT ``BUFx12`` and ``BUFx8``). On both placements the tree
report came out byte for byte as in the release's own run. From there we
changed one thing at a time. Figures are the tree builder's own, on placement
wires at SS. A leaf is a tree buffer that drives registers or clock gates.

Cause
-----

Without the bound (``-max_skew`` of 25 ps or more) the tree builder makes
trees of 995 to 1,220 buffers on either placement, with leaves of 15 to 20
sinks at the median like 1.0's release tree, but with 29 to 34 ps of skew.
With the bound (every value we tried up to 24 ps gives the same tree) it
balances the tree in one of two ways. Either it evens out that tree and keeps
its size, or it rebuilds the branches behind the clock gates one level deeper.
The deep form splits each gated branch into leaves of 11 or 12 sinks at the
median and costs 440 to 770 buffers and 12 to 60 ps at the latest register
against the unbounded tree. All of the extra buffers sit below the gates.
1.0's release tree has 837 buffers below its 278 gates, the deep form on the
same placement 1,477, and 2.0's tree without the limit 1,515 below its 280
gates. A gate with 32 registers (``u_config.g_stage[2]``) drives one leaf
buffer in the first and eight on two levels in the second.

Which way the builder goes moves with details that have nothing to do with the
clock. With the feed period changed in a copy of 1.0's constraints, 1.0's
placement got the even form at 900, 920, 930, 935, 943, 946, 950 and 1,200 ps
and the deep form at 800, 850, 940, 960, 970, 980 and 1,000 ps. Moving 1.0's
registers and gates to their places in 2.0 gave the deep form as well. 2.0's
placement took the deep form at all 17 periods tried from 800 to 2,500 ps
without the limit. With the limit it took it at 900, 920, 943 and 960 ps, and
the even form at 1,000 ps (1,175 buffers, 19.0 ps of skew). So 1.0's release
tree was the fortunate outcome. 2.0's placement falls into the deep form more
readily than 1.0's, but no single change of 2.0 makes it do so. Deleting the
spare cells or the revision ties, or moving the clock pins back to 1.0's
heights, leaves 2.0's tree at 1,643 buffers with the same leaves.

The builder's log gives the same leaf aim in every trial, 60 ps at the
registers and at most 64 pins a leaf, bounded by the slew aim, and names no
capacitance or fanout limit. Its own reserve for legalizing and routing (38 to
39 ps) exceeds the 15 ps bound on both placements, so it balances both fully.
The clustering settings don't avoid the deep form. A sink cluster of 24 or 32
or a largest cluster span of 40 or 60 um gave 1,632 to 2,022 buffers on 2.0's
placement, and other slew aims (50 to 70 ps) 1,788 to 1,801 with the limit.

The 75 ps limit costs little by itself. Unbounded, 2.0's tree has 1,086
buffers with the limit and 1,002 without it. With the bound, the limit moved
1.0's placement from the even form (1,101) into the deep one (1,762, 10 to 12
levels) and 2.0's from 1,643 to 1,795.

.. list-table::
   :header-rows: 1

   * - Clock stage on
     - Tree buffers
     - Levels
     - Leaf sinks, median (10th to 90th percentile)
     - Insertion delay, registers
     - Skew
   * - 1.0's placement, run 024's tree
     - 1,101
     - 6 to 7
     - 17 (7 to 34)
     - 297.8 to 320.1 ps
     - 22.3 ps
   * - the same, bound lifted
     - 1,102
     - 6 to 8
     - 16 (9 to 33)
     - 287.4 to 320.6 ps
     - 33.2 ps
   * - the same, feed period 1,000 ps
     - 1,617
     - 7 to 9
     - 12 (7 to 21)
     - 316.5 to 341.8 ps
     - 25.4 ps
   * - the same, registers and gates at 2.0's places
     - 1,733
     - 7 to 9
     - 12 (6 to 20)
     - 330.9 to 354.8 ps
     - 23.8 ps
   * - 1.0's placement with the limit
     - 1,762
     - 10 to 12
     - 11 (7 to 20)
     - 370.8 to 393.8 ps
     - 23.0 ps
   * - the same, bound lifted
     - 995
     - 7 to 9
     - 20 (9 to 34)
     - 299.6 to 333.4 ps
     - 33.7 ps
   * - 2.0's placement without the limit
     - 1,643
     - 7 to 9
     - 12 (7 to 22)
     - 320.4 to 344.5 ps
     - 24.1 ps
   * - the same, bound lifted
     - 1,002
     - 6 to 8
     - 20 (8 to 34)
     - 294.3 to 326.0 ps
     - 31.7 ps
   * - the same, spare cells deleted
     - 1,643
     - 7 to 9
     - 12 (7 to 22)
     - 320.2 to 344.4 ps
     - 24.2 ps
   * - the same, revision ties and their spares deleted
     - 1,643
     - 7 to 9
     - 12 (7 to 22)
     - 320.2 to 344.4 ps
     - 24.3 ps
   * - the same, clock pins at 1.0's heights
     - 1,643
     - 7 to 9
     - 12 (7 to 22)
     - 319.5 to 343.6 ps
     - 24.0 ps
   * - the same, registers and gates at 1.0's places
     - 1,827
     - 8 to 10
     - 12 (6 to 20)
     - 353.0 to 371.6 ps
     - 18.6 ps
   * - 2.0's placement with the limit, run 030e's tree
     - 1,795
     - 8 to 10
     - 11 (7 to 21)
     - 336.0 to 356.8 ps
     - 20.8 ps
   * - the same, bound lifted
     - 1,086
     - 8 to 10
     - 20 (9 to 33)
     - 310.9 to 344.9 ps
     - 34.1 ps
   * - the same, feed period 1,000 ps
     - 1,175
     - 7 to 9
     - 18 (6 to 33)
     - 315.7 to 334.7 ps
     - 19.0 ps

"Bound lifted" is ``-max_skew 40``. At 25 ps the unbounded trees have 1,102,
1,220, 1,204 and 1,086 buffers in the order of the table.

What the next base-layer revision should change
------------------------------------------------

Lifting the bound alone is no fix. With the whole clock script (trunk, macro
trees and the slew upsizing) the unbounded tree on 2.0's placement spreads the
registers over 46.3 ps on placement wires, against 22.3 ps for 030e's tree and
the plan's 30 ps. The skew can be bought more cheaply than the builder buys
it, though. We built the unbounded tree with the limit and then put an SLVT
``BUFx2`` ahead of each leaf driver (a leaf buffer, or a clock gate that
drives registers itself) whose earliest register came more than 22 ps before
the tree's latest and whose own latest came at least 14 ps before it, and
repeated that until no driver was left. It is the way the macro trees' delay
chains are set. The figures are read on placement wires at SS after the whole
clock script, before any repair.

.. list-table::
   :header-rows: 1

   * - 2.0's placement with the limit
     - Clock stage of run 030e
     - Unbounded tree with delay cells
   * - clock cells of ``feed_clk``, trunk and macro trees included
     - 1,832
     - 1,402 (282 delay cells)
   * - leaf sinks, median (10th to 90th percentile)
     - 11 (6 to 21)
     - 19 (7 to 33)
   * - register clock arrival
     - 350.3 to 372.6 ps
     - 343.7 to 367.2 ps
   * - register spread
     - 22.3 ps
     - 23.5 ps
   * - worst setup and hold slack
     - +65.8 ps, -64.7 ps
     - +54.6 ps, -64.8 ps
   * - hold TNS
     - -13.6 ns
     - -16.5 ns

On 1.0's placement with the limit the same step gave 1,614 clock cells against
1,803 (584 of them delay cells), the latest register at 364.6 ps against
418.4 ps and a spread of 24.9 ps against 29.5 ps.

The next base-layer revision should therefore build the register tree without
the builder's skew bound and balance it in the clock script by delay cells
ahead of the early leaves, once a layout with it has been taken through
routing, the ECO and sign-off. That saves some 430 cells and 5 ps of insertion
delay on 2.0's placement. The unbounded tree still varies with its inputs (931
to 1,241 buffers over the periods and placements we tried), but by less than
the bounded one jumps between its two forms. Release 2.1 is a metal-only
change and keeps 2.0's tree of 1,795 buffers.

What was not checked
--------------------

- The delay-cell step ran as a trial script on placement wires only. No layout
  with it was routed, extracted, taken through the ECO or signed off, so its
  skew and insertion delay on the final layout are not known.
- Before repair it costs 11 ps of setup slack and 2.9 ns of hold TNS against
  030e's tree. We did not run the repairs to see what they take back.
- In the unbounded tree with the limit, three leaf nets read 60.3 to 61.5 ps
  on placement wires behind a ``BUFx16f`` already, over the script's 60 ps
  aim, though under the limit.
- We found which inputs move the builder between its two forms, not what
  inside it picks one.
- ``fabric_clk`` also has more buffers on 2.0's placement (13 against 6). Its
  tree follows its registers' places (7 buffers with 1.0's), and we looked no
  further.
- We deleted the spare cells from the placed database (1,643 buffers). Run
  030's trial without spares gave 1,635.
