008: clean route at the rings, port buffers and sign-off margins
===============================================================

This run takes the synthesized netlist of run 006 unchanged through every stage
again, from the floorplan to ``build/unitG2/final/mazurka_ofd.gds``, with the
fixes below. It was made twice. The first try snapped the rings to the M3
pitch alone and is kept here because it showed the second cause of the ring
violations.

Ring violations
---------------

The ring pins are 24 nm squares on M4 at the west edge, and the ring's own M4
supply pins start 48 nm in. The router reaches a pin from an M3 or an M5 via.
Where no M3 or M5 track crosses the pin, it takes the next track inside the
ring and extends the M4 wire past the pin end, which lands beside the supply
pins. In run 006 lane 1 had its M3 track 1 nm inside the edge. In the first try
of this run every ring had its M3 track 13 nm in, but lane 2 moved to an M5
phase with tracks at 4 nm and 52 nm, and the router left 268 violations there::

    violation type: Lef58EolKeepOut
        srcs: net:g_lane\[2\].u_framer._0453_ net:VDD
        bbox = (148.6160, 10.7520) - (148.6330, 10.7520) on Layer M4

Rings 0 and 3 had always been clean because they sit at 140 nm past a multiple
of 144 nm, the common period of the 36 nm M3 and 48 nm M5 tracks, which gives
tracks 13 nm (M3) and 16 nm (M5) inside the edge. ``flow/floorplan.tcl`` now
snaps every ring to that phase, which moves lanes 1 and 2 by 48 nm. The
macro grid and its halo were left as they were, since no marker touched the M5
straps over the rings.

Electrical
----------

The 122 slew misses of run 006 were all on the scan enable's buffer tree
(``rebuffer603`` and the nets below it). The timer gives a net under case
analysis no slew, so our repairs never saw them. With the enable freed, our own
extraction of run 006 read 405 ps at ``rebuffer603/Y`` and 173 pins over the
limit, close to sign-off's figure. Every ``repair_design`` now runs with the
scan enable free, as hold repair already did, and ``-case_ports`` is no longer
needed. Global routing and the ECO also keep slew 15% under each limit, and
the ECO reads slew with the enable free.

``buffer_ports`` now runs before global placement. It put 355 input and 294
output buffers (``BUFx3_ASAP7_75t_SL``) on the ports. The clocks and the scan
enable are left to their trees.

Hold
----

The ECO repairs hold to a margin of 2 ps on the extracted wires, and only the
ends below it are touched. That took 284 HB cells for 257 ends, against 2,401
hold cells placed before it. The tree and global routing stages keep a margin
of 0.

Clock tree
----------

Each macro branch may now take an earlier tap further away, through a
repeater every 40 um. No branch hangs on a long unbuffered wire any more, and
the worst clock slew on the final layout fell from 279.5 ps to 79.1 ps. The
skew did not improve, though. The branch model counts 35 ps for every
repeater, and a repeater on a short wire is faster than that, so the branches
with long chains come early. Table 0 hangs on a trunk buffer through five
repeaters and is now the earliest sink::

    earliest g_bank\[0\].u_update.u_table.u_ram/clk 316.0 ps, latest g_bank\[7\].u_update.u_table.u_ram/clk 401.9 ps
    feed_clk skew 85.9 ps (target 30 ps)                         FAIL

The next run should price a repeater by its timed delay, or correct the
branches in more rounds on the timed arrival.

The trunk was not changed. It still takes about 180 ps from the west pin to
the root, and the gated branches add a clock gate and two levels below that,
so the registers alone arrive between 366 and 392 ps at the slow corner by the
tree builder's figure. An insertion delay of 300 ps is not reachable with this
trunk. A trunk of our own on wide M5 and M6 was not tried in this run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 008, first try
     - Run 008
   * - setup WNS after the tree
     - +5.6 ps
     - +6.9 ps
     - +6.6 ps
   * - setup WNS at global routing
     - +26.7 ps
     - +5.3 ps
     - +22.0 ps
   * - setup WNS after the ECO, extracted
     - +13.0 ps
     - +19.3 ps
     - +40.6 ps
   * - hold WNS after the ECO, extracted
     - +0.1 ps
     - +1.8 ps
     - +2.0 ps
   * - slew headroom after the ECO, scan enable free
     - not read
     - 18%
     - 18%
   * - global routing overflow
     - 0
     - 0
     - 0
   * - router violations
     - 125
     - 268 (lane 2)
     - 0
   * - placed cells after the ECO
     - 95,076
     - 95,137
     - 95,689
   * - hold buffers after the ECO
     - 3,474
     - 2,671
     - 2,685
   * - feed_clk skew, after the tree
     - 123.2 ps
     - 55.0 ps
     - not run
   * - feed_clk insertion delay, after the tree
     - 511.2 ps
     - 436.5 ps
     - not run
   * - feed_clk skew, final layout
     - 81.1 ps
     - not run
     - 85.9 ps
   * - feed_clk insertion delay, final layout
     - 402.2 ps
     - not run
     - 401.9 ps
   * - worst clock slew, final layout, slow corner
     - 279.5 ps
     - not run
     - 79.1 ps

Skew and insertion delay come from ``make clocks`` at the slow corner, over
the registers and the 24 clock pins of the 20 macros. The report after the
tree was made for the first try only, on the placement estimate.

Sign-off, partial
-----------------

The partial sign-off (``--only slack,electrical,clocks,routing,placement``)
was not run on this layout, for lack of time, so the slew, port-buffer and hold
fixes are judged by our own extraction alone. The fast-corner clock report was
stopped before it finished.

Not checked
-----------

DRC, LVS, IR drop, power and the equivalence of the final netlist were not run
on this layout. The clock targets of 30 ps and 300 ps are still missed.
