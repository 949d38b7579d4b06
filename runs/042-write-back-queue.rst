Run 042: the tables' write-back queue, its layouts and 3.0's release run
========================================================================

A lone lane fell below one message per cycle whenever consecutive messages
needed reads on one bank: an update read its word at G and wrote it back at
G+3 on the table's only port, and the crossbar refused every read into the
slot of a due write-back. The RTL now queues a write-back that meets a read
(``ofd_bank_update``, four words a table) and refuses a read only while the
queue is full and a write-back is due (``ofd_xbar``). Each part of run 042 is
``make final`` at eight threads, with the project's clock report where named.

- 042a: the first form of the queue, in the working checkout, from synthesis,
  with the ECO's clock step as before. Stopped in the ECO.
- 042b: the committed RTL (f8117e2) and the ECO's clock reach (c82a0c5),
  from synthesis (final DEF ``cfd861896dd6d56a...``, the same on a clean
  checkout of 9b3c805).
- 042c: 042b's placement with the tree aimed at 50 ps of slew (6e7bef7), from
  the clock stage (final DEF ``ccfa5e0f677676b3...``).
- 042d: the release run, ``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=4`` on
  a clean checkout of 2de0fa3 with ``build/`` on an empty folder. ``make
  handoff`` was not run on it.

Rates before and after
----------------------

The bench's rate runs (``make rates``, ``tb/README.rst``) on the RTL before
the queue and on the committed RTL:

.. list-table::
   :header-rows: 1

   * - Run (records per cycle)
     - Before
     - Queue of four
   * - lone, random series (stream b)
     - 0.888
     - 1.000
   * - lone, the eight banks in turn
     - 1.000
     - 1.000
   * - lone, bid only and ask only
     - 0.863, 0.845
     - 1.000, 1.000
   * - lone, a new word of bank pair 0 each message (stream a)
     - 0.501
     - 0.499
   * - workload6 at EXTRACTORS 4 and 5
     - 1.960
     - 1.989
   * - workload6 at EXTRACTORS 6
     - 1.996
     - 2.000

Every run reads the same at EXTRACTORS 4 to 8 where it is made. Trials of
the depth on workload6 at EXTRACTORS 4 (a copy of the RTL with another
``QUEUE``): 1.989 with four words, 1.993 with six, 1.996 with eight and with
32, where no read was refused. So at EXTRACTORS 4 and 5 the ports lose 0.2%
to two lanes meeting on one bank pair, which no table can mend, and 0.35% to
a full queue. A count of the heads that were not granted in one run of it:
253 lost the pair's arbitration and 15 were refused by a full queue with
four words, 267 and none with 32. ``model/queue_depth.py`` gives the depth
for a lone lane (125,323 refusals in a million random messages without a
queue, 613 with two words, 99 with three, 17 with four).

The first form
--------------

Three faults of the first form were found before it was committed.

- Synthesis's estimate put a window read of a queued word on the table's
  write data: the hit slot was compared on the word registered at the read
  and chose the drained slot, whose word went through the encoder into
  ``wd_in`` (slack -137.5 ps against the aim). The queue now keeps the
  encoded word and a poisoned flag, and a read takes the queued word after
  the decoder, so nothing from the compare reaches the table's inputs.
- At the clock stage of the next trial the worst path (-0.3 ps) ran from the
  merger through the arbiter into ``wd_in``, because the window's grant
  chose the write data. A waiting window write now holds its table's drain,
  and the write data is chosen from that early signal.
- The bench's new r3 phase found that a queued word was written to the table
  in the cycle after a window write, over the window's data, in four of its
  twelve trials (``read 0d0 = 00117377, expected a452bd3f``). The table's
  write enable now follows the drain alone.

042a ran the form with the last fault. Its ECO started 31.7 ps over the
clock aim (latest sink 324.7 ps at SS) and spent 35 minutes in the clock
step's first round for 6.5 ps; it was stopped in the second round.

Layouts
-------

Synthesis gives 94,201 cells (81,477 without the queue), estimated at
+27.2 ps (+55.3 ps). At the floorplan the cells take 14,222.4 um2, and 52%
would need a die of about 137,000 um2, so the floorplan now takes the
largest core of the same aspect within 134,000 um2: 442.908 by 294.840 um at
53.3%, die 133,793 um2 (plan, Floorplan).

.. list-table::
   :header-rows: 1

   * - Stage (setup / hold, ps)
     - 042b
     - 042c
   * - detailed placement
     - +79.8 / -7.6
     - the same placement
   * - clock tree
     - +17.7 / +0.2
     - +3.8 / -0.4
   * - global routing
     - +2.9 / +0.3
     - +3.6 / +0.3
   * - routed, before the ECO
     - +7.9 / -5.8
     - +4.4 / -4.4
   * - after the ECO (flow's extraction)
     - +14.3 / +2.0
     - +15.5 / +2.1
   * - router violations
     - 0
     - 0
   * - placed cells, SLVT share
     - 113,306, 20.6%
     - 113,485, 20.8%

042b's ECO left the clock's latency alone, as its tree lay 39.7 ps over the
aim, and sized for slew alone: from 84.8 ps at SS before the ECO to 73.7 ps.
Its clock report:

::

   feed_clk skew 36.0 ps (target 30 ps)                         FAIL
   feed_clk insertion delay 332.7 ps (target 300 ps)            FAIL
   clock slew at the sinks, func mode, typical corner: worst 67.4 ps at g_bank\[2\].u_update.ecc_word\[0\]$_DFF_P_/CLK (limit 60 ps) FAIL

The slow nets are the gated branches of the update units' correction
registers, of 100 to 250 um with up to 34 loads (bank 3's gate output
249 um, bank 2's leaves 159 and 165 um), which the tree builder had sized
for 60 ps on estimated wires. Sign-off's clock check holds a register's
clock pin to 60 ps at TT, so 042b cannot sign off. 042c builds the tree to
50 ps from the same placement:

.. list-table::
   :header-rows: 1

   * - Clock report
     - 042b
     - 042c
   * - feed_clk clock cells
     - 1,795
     - 1,903 (1,559 buffers and delay cells, 344 gates)
   * - skew at SS (30 ps)
     - 36.0 ps
     - 29.9 ps
   * - insertion delay at SS (300 ps)
     - 332.7 ps
     - 324.3 ps
   * - worst clock slew at SS / TT (75 ps)
     - 73.7 / 69.7 ps
     - 72.3 / 68.4 ps
   * - worst register clock pin at TT (60 ps)
     - 67.4 ps
     - 49.2 ps

042c's latest register sits in bank 2's gated correction branch behind one
delay cell; the trunk and root take 122 ps of its 324.3 ps, and the
registers' median is 308.0 ps. At FF 042c reads 68.1 ps of clock slew and
33.3 ps of skew with the macros (25.1 ps over the registers alone, no
target). 042b's report at FF was not read.

The release run (042d)
----------------------

``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=4`` on a clean checkout of
2de0fa3 rebuilt synthesis and the layout from nothing in 20 minutes and
wrote the final DEF ``ccfa5e0f677676b3...``, 042c's. The sign-off command:

::

   PASS  lvs          7 of 7 items passed, 884 s
   PASS  slack        36 of 36 items passed, 1553 s
   PASS  power        4 of 4 items passed, 2356 s
   PASS  ir           2 of 2 items passed, 3326 s
   PASS  clocks       16 of 16 items passed, 4223 s
   PASS  mutants      2 of 2 items passed, 7721 s
   PASS  drc          3 of 3 items passed, 9411 s
           note: the deck ran on 270 of the die's 1350 windows; --seed draws others
   PASS  faults       31 of 31 items passed, 1632 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mazurka_ofd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The lock check compared the project's copies with the locked limits and
passed. The mutant check has 1.1's four survivors (26 of 30, and 20 of 20 in
control logic), and fault 31, the layout's two swapped pins, fails sign-off's
equivalence check as it must. The record is now the ``mazurka_ofd`` rows of
``runs/signoff.csv``; 2.1's stays in ``release/2.1/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 3.0 (042d)
     - 2.1 (run 037a)
   * - synthesized cells, placed cells
     - 94,181, 113,485
     - 84,165, not read
   * - cell area, die
     - 17,525 um2, 447.228 x 299.160 um = 133,793 um2
     - not read, 133,663 um2
   * - setup at SS / TT / FF, func
     - +16.3 / +168.3 / +247.2 ps
     - +14.5 ps at SS
   * - hold at SS / TT / FF, both modes
     - +9.5 / +4.8 / +2.0 ps
     - +0.82 ps at FF
   * - power at TT, of it the macros, the clock network
     - 144.8 mW, 131.9 mW, 5.35 mW
     - 143.75 mW, not read, 4.93 mW
   * - static IR drop, worse rail
     - 2.09% (14.6 mV)
     - not read here
   * - registers' clock pins at TT (60 ps)
     - 49.2 ps
     - not read here

The project's own checks in the same run (``make signoff``'s second part):
the clock report as 042c's at every corner (insertion 324.3 ps fails its
target, the slew limits pass, and the bad limit of 10 ps fails as it must),
the floorplan and scan check (53.3%, 17 chains, 992 spares, the feed clock
pin at 66.780 um), the scan shift through every chain (20,489 flops), the
four-state reset check, the SLVT share (20.8%) and the IR feed points pass.
The correlation figures:

::

   FAIL wire_capacitance: 11878 of 20650 nets (57.5%) within 15%, median ratio 0.905, p10 0.751, p90 1.120, at least 90% needed
   stage  source                                 slack  margin    less  vs flow extracted        vs sign-off
   place  5_detail_place.summary.txt              79.8    79.0     0.8              -14.7              -15.5
   cts    6_cts.summary.txt                        3.8   -15.0    18.8               +3.3               +2.5
   grt    7_grt.summary.txt                        3.6   -10.0    13.6               -1.9               -2.7
   drt    9_eco.summary.txt, before the ECO        4.4     5.0    -0.6              -16.1              -16.9
   synth  given                                   27.2    40.0   -12.8              -28.3              -29.1
   PASS setup_slack: 5 stages within 30 ps of flow extracted and sign-off

The wire figure fell from 67.5% (run 041c) to 57.5%: the per-layer table
was fitted to run 022's layout, and the queues put more, and denser, logic
in the tables' row. Synthesis lies 28.3 ps from the extracted result, near
the 30 ps limit (review finding Q-3). ``make handoff`` was not run on this
layout.

What failed or was not checked
------------------------------

- The insertion delay misses 300 ps by 24.3 ps, and the skew at SS meets
  30 ps by 0.1 ps. The ECO's latency sizing does not run on a tree more than
  20 ps over its aim.
- A lane whose every message reads a new word of one bank pair gets 0.499
  records per cycle (listed in ``signoff/pending``).
- At EXTRACTORS 4 and 5 the six-field workload gives 1.989 records per cycle,
  not the 2.000 of EXTRACTORS 6 (listed in ``tests/rates_misses.txt``).
- Utilization at the floorplan is 53.3% against 52%.
- The global placement density stays at 0.30, while the cells take 0.33 of
  the band's free area after the ECO (17,984 um2); the plan's rule that the
  target never lies below that mean no longer holds.
- The hand mutants of the queue logic (``tb/README.rst``) were run on the
  form of the RTL before its last write-enable change, and not repeated.
