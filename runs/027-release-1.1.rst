027: the release run of 1.0 and 1.1
===================================

Run 027 is ``make signoff SIGNOFF_RECORD=1`` on a clean checkout of commit
c866ede, with ``build/`` linked to an empty folder and eight threads for the
layout, followed by ``make eco1-handoff`` in the same checkout. It rebuilt
1.0's layout from the sources, and the final DEF came out byte for byte the
one of run 024 (sha256 ``7e343f685e33...``, which ``make eco1-start``
checks). The ECO stage then built 1.1 on it: its final DEF (sha256
``a9a810a06c26...``) is byte for byte the one of run 026g, which ran with six
threads. ``runs/signoff.csv`` holds the ECO's figures that the run wrote.

The target ran the two sign-off commands side by side. Eight minutes in,
both were in their LVS step, about 17 GB each, and the kernel's OOM killer
stopped the ECO's run (``Out of memory: Killed process ... python3``, anon-rss
17.1 GB of the machine's 47 GB). The 1.0 run went on and passed. The ECO's
sign-off command was then started again alone in the same checkout, with the
same arguments and its own output folder, once 1.0's run was past its LVS,
and ran to the end while 1.0's tail and the project's checks ran. The target
now runs the two one after the other (commit 7d237e4), which changes nothing
else. The whole target took 114 minutes, the ECO's sign-off command run
alone 88 minutes and ``make eco1-handoff`` 13.

The sign-off command printed SIGNOFF PASS for 1.0 (29 checks, the record
check included) and SIGNOFF FAIL for 1.1 on one check: its mutation check
caught 25 of the 30 mutants drawn over the patched RTL, against the 26 that
the bar needs. The draw comes from each expression's text, so the patched
files drew another set than 1.0's run did (26 of 30 there). Of the five
survivors, number 12 is in the new logic (word bit 0 of table 12 inverted in
the poisoned log's selection), which no bench run logs from that table; the
other four are in 1.0's logic (the feed reset in ``bus_start``, a clock
gate's test enable, the framer's ``one_left``, a layout commit check). The
row stands in ``signoff/pending`` until the ECO's bench logs every table
with both values of each word bit. Every other check of 1.1 passed,
frozen, equivalence, LVS, DRC, gate-level runs, the goals and the 16 faults
among them.

The project's own checks then failed the target on the three rows of each
layout that stand in ``signoff/pending``: the wire-capacitance figure and
the plan's two clock targets. Every other project check passed on both
layouts. So neither 1.0 nor 1.1 is signed off, and the release bars
(``--release``) were not run.

Release 1.0, from the sign-off command::

   PASS  equiv        6 of 6 items passed, 206 s
   PASS  lvs          7 of 7 items passed, 532 s
   PASS  slack        36 of 36 items passed, 1547 s
   PASS  ir           2 of 2 items passed, 2660 s
   PASS  gatesim      24 of 24 items passed, 2809 s
   PASS  mutants      2 of 2 items passed, 4088 s
   PASS  drc          3 of 3 items passed, 4678 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mazurka_ofd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1, the ECO, from the sign-off command run alone::

   PASS  equiv        6 of 6 items passed, 253 s
   PASS  frozen       5 of 5 items passed, 353 s
   PASS  lvs          7 of 7 items passed, 598 s
   PASS  slack        36 of 36 items passed, 840 s
   PASS  rtl          7 of 7 items passed, 1194 s
   PASS  bench        16 of 16 items passed, 1347 s
   PASS  ir           2 of 2 items passed, 2561 s
   PASS  gatesim      24 of 24 items passed, 2663 s
   FAIL  mutants      1 of 2 items passed, 4074 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 12 (all): .../ofd_error_log.sv:31: g_bank[12].u_update.result_word[0] inverted in 'low.seen ? low : high', in the logic of u_error_log.g_log[0].level_1
   PASS  drc          3 of 3 items passed, 4760 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       16 of 16 items passed, 366 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mazurka_ofd_eco1 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, record

From the project's checks of 1.1::

   feed_clk skew 36.1 ps (target 30 ps)                         FAIL
   feed_clk insertion delay 338.4 ps (target 300 ps)            FAIL
   registers alone: skew 36.1 ps, insertion delay 338.4 ps
   FAIL wire_capacitance: 11114 of 16502 nets (67.3%) within 15%, median ratio 0.970, p10 0.784, p90 1.170, at least 90% needed
   PASS scan_shift: 17 chains, 17124 flops, 1287 shift cycles at 10 ns
   PASS reset_check: 4 resets, 8 control outputs
   FLOORPLAN PASS
   PASS slvt_share: 10233 of 94791 cells are SLVT (10.8%, limit 28%)
   PASS points_VSS: 54 feed points, 50 um apart, 0 bumps without a strap of the rail in reach

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - cells added
     - 617: 48 scan flops, 2 clock gates, 333 copied from the patched
       synthesis, 83 gates of the rewiring, 151 of repair
     - ECO stage; sign-off's frozen figure cells_added
   * - goal for cells added
     - 706, twice the 353 cells that synthesis gives the patched logic
       (337 of ``u_error_log`` and 16 new registers of the update units)
     - ``build/eco1/pnr/cells.summary.txt``
   * - cells of 1.0 moved, removed
     - 0, 0
     - frozen figures cells_moved, cells_removed
   * - cells of 1.0 resized
     - 61, each to the SLVT flavour of the same footprint in place, on the
       read paths into ``config_rdata``
     - frozen figure cells_resized
   * - nets routed again
     - 1,488 by sign-off's count; the stage routed 336 nets of 1.0 and 617
       new ones, and the router changed its neighbours' wires too
     - frozen figure nets_rerouted
   * - scan chains
     - chains 10, 11, 13, 14 and 15 lengthened by 4, 28, 1, 13 and 2
       flops; 17,124 flops in all
     - ECO stage, scan shift run

A metal-only change would have needed spare cells placed and tied off in
1.0 (48 scan flops, two clock gates and about 420 gates near the tables
and the configuration, with room for the repeaters of the taps across the
block), which 1.0 does not have, so the ECO is placement-preserving.

1.0 against 1.1
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 027, as run 025)
     - 1.1 (run 027)
   * - sign-off verdict
     - PASS, 29 checks
     - FAIL on mutants alone (25 of 30), 29 checks passed
   * - setup, func, SS / TT / FF
     - +16.28 / +174.15 / +248.63 ps
     - +16.23 / +173.21 / +248.15 ps
   * - hold, func, SS / TT / FF
     - +7.40 / +5.84 / +2.03 ps
     - +9.18 / +6.66 / +2.07 ps
   * - setup, shift, SS / TT / FF
     - +619.73 / +724.81 / +773.33 ps
     - +619.18 / +724.53 / +773.04 ps
   * - hold, shift, SS / TT / FF
     - +7.40 / +5.84 / +2.03 ps
     - +9.18 / +6.66 / +2.07 ps
   * - static IR drop, VDD
     - 2.078% (14.55 mV)
     - 2.080% (14.56 mV)
   * - power (workload)
     - 143.75 mW
     - 144.16 mW
   * - cell area (sign-off's count)
     - 14,769.8 um2
     - 14,844.1 um2
   * - cells at synthesis
     - 83,427
     - 83,527 (the patched RTL)
   * - cells, SLVT share
     - 94,174, 10.6%
     - 94,791, 10.8%
   * - scan flops
     - 17,076
     - 17,124
   * - feed clock skew at SS (open row)
     - 34.3 ps against 30
     - 36.1 ps against 30
   * - feed clock insertion delay at SS (open row)
     - 335.4 ps against 300
     - 338.4 ps against 300
   * - wire-capacitance correlation (open row)
     - 69.4% of 16,213 nets against 90%
     - 67.3% of 16,502 nets against 90%
   * - hand-off figures, func SS setup / FF hold
     - within 0.2 ps of sign-off (run 025)
     - +16.23 / +2.07 ps, equal to sign-off's

``make eco1-handoff`` wrote 1.1's views in 13 minutes. Its LEF check passed
(771 pin shapes clear of the obstructions, M1 to M9 covered), the six
stand-alone SDC files read cleanly in a plain openroad, and its timing figures
(SS func setup +16.23 ps, FF func hold +2.07 ps, SS shift setup +619.25 ps,
FF shift hold +2.09 ps) agree with sign-off's within 0.1 ps.

Not run: the release bars (``--release``), because rows stand open for both
releases.
