Mazurka-OFD runs
================

Each run is made with ``make`` from the repository root, eight threads, at the
slow corner (SS, 0.63 V, 100 C) in functional mode with 5% OCV and 28 ps of
setup uncertainty. Clocks are ideal until the clock tree is built, so hold
figures before the tree are only indicative. Table and ring timing rests on
the kit's typical-only SRAM views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Core (um2)
   * - 001 at global placement
     - 3_global_place
     - -161.1
     - -6,025
     - -7.7
     - 0.099
     - not routed
     - 15,910
     - 132,185
   * - 001
     - 5_detail_place
     - +70.8
     - 0
     - -7.7
     - 0.099
     - not routed
     - 16,006
     - 132,185
   * - 002 at global placement
     - 3_global_place
     - -142.5
     - -3,256
     - -7.5
     - 0.099
     - not routed
     - 14,725
     - 130,444
   * - 002
     - 5_detail_place
     - +83.9
     - 0
     - -7.7
     - 0.099
     - not routed
     - 14,786
     - 130,444
   * - 003 at global placement
     - 3_global_place
     - -137.0
     - -16,781
     - -7.2
     - 0.099
     - not routed
     - 14,735
     - 130,460
   * - 003
     - 5_detail_place
     - +73.6
     - 0
     - -7.2
     - 0.099
     - not routed
     - 14,824
     - 130,460
   * - 004, EXTRACTORS = 4
     - 5_detail_place
     - +78.2
     - 0
     - -7.7
     - 0.099
     - not routed
     - 14,244
     - 129,966
   * - 004, EXTRACTORS = 6
     - 5_detail_place
     - +73.6
     - 0
     - -7.2
     - 0.099
     - not routed
     - 14,824
     - 130,460
   * - 005 at the clock tree
     - 6_cts
     - +8.8
     - 0
     - +5.1
     - 0.099
     - not routed
     - 15,748
     - 130,460
   * - 006 at the clock tree
     - 6_cts
     - +5.6
     - 0
     - -0.0
     - 0.099
     - not routed
     - 15,311
     - 130,460
   * - 006 at global routing
     - 7_grt
     - +26.7
     - 0
     - +0.4
     - 0
     - not routed
     - 15,345
     - 130,460
   * - 006
     - 9_eco, extracted
     - +13.0
     - 0
     - +0.1
     - 0
     - 125
     - 15,346
     - 130,460
   * - 008 at the clock tree
     - 6_cts
     - +6.6
     - 0
     - -0.1
     - 0.099
     - not routed
     - 15,263
     - 130,460
   * - 008
     - 9_eco, extracted
     - +40.6
     - 0
     - +2.0
     - 0
     - 0
     - 15,321
     - 130,460
   * - 010
     - 9_eco, extracted
     - +40.4
     - 0
     - +4.6
     - 0
     - 0
     - 15,416
     - 130,460
   * - 011 (sign-off of 010)
     - whole sign-off run
     - +45.6
     - 0
     - +0.03
     - 0
     - 0
     - 14,957
     - 130,460
   * - 012 (split flow, DEF of 010)
     - 9_eco, extracted
     - +40.4
     - 0
     - +4.6
     - 0
     - 0
     - 15,416
     - 130,460
   * - 013 (RC from the rules, trunk, SLVT tree)
     - 9_eco, extracted as sign-off
     - +19.2
     - 0
     - +5.0
     - not read
     - 0
     - 15,180
     - 130,460
   * - 014 (RC fitted to 010 and 013, branch ECO)
     - 9_eco, extracted as sign-off
     - +7.1
     - 0
     - -7.1
     - not read
     - 0
     - 15,105
     - 130,460
   * - 015 (repair aims of margin and reserve)
     - 9_eco, extracted as sign-off
     - +17.0
     - 0
     - +2.1
     - not read
     - 0
     - 15,151
     - 130,460
   * - 016 (ECO of 015, two branch rounds)
     - 9_eco, extracted as sign-off
     - +13.0
     - 0
     - +2.1
     - not read
     - 0
     - 15,163
     - 130,460
   * - 017 (margins of the drift, no branch ECO)
     - 9_eco, extracted as sign-off
     - +21.1
     - 0
     - +2.1
     - not read
     - 0
     - 15,122
     - 130,460
   * - 018 (margins of 015 and 017)
     - 9_eco, extracted as sign-off
     - +21.3
     - 0
     - +2.1
     - not read
     - 0
     - 15,275
     - 130,460
   * - 019 (trunk chain ends at a fan-out)
     - 9_eco, extracted as sign-off
     - +25.8
     - 0
     - +2.1
     - not read
     - 0
     - 15,201
     - 130,460
   * - 020 (trunk feeds the root and its copies)
     - 9_eco, extracted as sign-off
     - +30.7
     - 0
     - +2.1
     - not read
     - 0
     - 15,175
     - 130,460
   * - 021 (closing sign-off of 020, clean checkout)
     - whole sign-off run, SIGNOFF PASS
     - +31.1
     - 0
     - +1.37
     - not read
     - 0
     - 14,716 (sign-off's count)
     - 130,460
   * - 022 (even placement at 0.30, RC refitted; four threads)
     - 9_eco, extracted as sign-off
     - +14.0
     - 0
     - +2.1
     - not read
     - 0
     - 15,249
     - 130,460
   * - 023a (feed_clk pin at the registers' centroid, macro trees; placement of 020)
     - 9_eco, extracted as sign-off
     - +16.3
     - 0
     - +2.1
     - not read
     - 0
     - 15,195
     - 130,460
   * - 023b (023a with SLVT clock gates)
     - 9_eco, extracted as sign-off
     - +15.0
     - 0
     - +2.1
     - not read
     - 0
     - 15,176
     - 130,460
   * - 024 (022, 023b and buffered scan outputs)
     - 9_eco, extracted as sign-off
     - +15.6
     - 0
     - +2.1
     - not read
     - 0
     - 15,228
     - 130,460
   * - 025 (release run of 024, clean checkout)
     - whole sign-off run, SIGNOFF PASS
     - +16.3
     - 0
     - +2.03
     - not read
     - 0
     - 14,770 (sign-off's count)
     - 130,460
   * - 026f (ECO of release 1.1 on run 024)
     - ECO stage, extracted as sign-off
     - +15.6
     - 0
     - +2.1
     - not read
     - 0
     - 14,843 (sign-off's count)
     - 130,460
   * - 026g (026f, new result registers beside their twins)
     - ECO stage, extracted as sign-off
     - +15.5
     - 0
     - +2.1
     - not read
     - 0
     - 14,844 (sign-off's count, run 027)
     - 130,460
   * - 027 (release run of 1.0 and 1.1, clean checkout)
     - whole sign-off runs; 1.0 PASS, 1.1 FAIL on mutants
     - +16.28, +16.23
     - 0
     - +2.03, +2.07
     - not read
     - 0
     - 14,770, 14,844 (sign-off's count)
     - 130,460
   * - 030b (release 2.0, tree built to the 75 ps clock-path limit)
     - final, extracted as sign-off
     - +15.3
     - 0
     - +2.1
     - not read
     - 0
     - 15,591
     - 130,460
   * - 030e (030b, 34 spares a group, tree nets over 60 ps upsized)
     - final, extracted as sign-off
     - +15.0
     - 0
     - +2.0
     - not read
     - 0
     - 15,528
     - 130,460
   * - 032 (release run of 2.0, clean checkout of cdd0908)
     - whole sign-off run, ERROR on faults (disk full)
     - +15.58
     - 0
     - +1.53
     - not read
     - 0
     - 15,070 (sign-off's count)
     - 130,460
   * - 032b (032's layout, sign-off command alone)
     - whole sign-off run, SIGNOFF PASS
     - +15.58
     - 0
     - +1.53
     - not read
     - 0
     - 15,070 (sign-off's count)
     - 130,460
   * - 042b (3.0 with the write-back queues)
     - 9_eco
     - +14.3
     - 0
     - +2.0
     - not read
     - 0 (router)
     - 17,944
     - 130,587
   * - 042c (042b's placement, tree aimed at 50 ps)
     - 9_eco
     - +15.5
     - 0
     - +2.1
     - not read
     - 0 (router)
     - 17,984
     - 130,587
   * - 042d (release run of 3.0, clean checkout of 2de0fa3)
     - whole sign-off run, SIGNOFF PASS
     - +16.3
     - 0
     - +2.0
     - not read
     - 0
     - 17,525 (sign-off's count)
     - 130,587

Runs 001 to 003 took the RTL as it stood while its units were still being
written (84,843, 83,566 and 83,447 cells at synthesis), so their figures differ
by the RTL and not by the flow. Overflow is the global placer's final density overflow up to detailed
placement, and the global router's overflow from global routing on. From the
clock tree on, slack is read at the slow and fast corners together. From run
013 on, the ECO stage reads the routed layout with sign-off's own extraction,
and the global router's overflow was not read into this table. Records of the runs
that decided something:

- ``001-first-full-size.rst``: first synthesis of the full RTL and its first
  placement, with the cell count by unit.
- ``004-extractors.rst``: EXTRACTORS at 4 and 6, placed cells, workload and
  the lane rate, and why 6 stays.
- ``005-first-clock-tree.rst``: the first tree and hold repair, which went over
  the cell ceiling, and the hold, slew and macro-branch fixes that followed.
- ``006-first-routed.rst``: the first routed layout and GDS, its router
  violations at lane 1's ring, the clock targets that it misses and a partial
  sign-off.
- ``008-clean-route.rst``: the rings snapped to the common M3 and M5 track
  period, which routes clean, port buffers, slew repair with the scan enable
  free, a 2 ps hold margin in the ECO, and repeaters on the macro clock
  branches.
- ``007-first-signoff.rst``: the first whole sign-off run, on the GDS of run
  006, and the misses that run 008 fixed.
- ``009-signoff-margins.rst``: the whole sign-off of run 008, the port buffers
  and hold margin of run 010, and its partial sign-off.
- ``011-whole-signoff.rst``: the whole sign-off of the final layout, 28
  checks passed; ``runs/signoff.csv`` is the record that it wrote.
- ``012-flow-split.rst``: the flow split into a library and the block's own
  files, which gives run 010's final DEF byte for byte.
- ``013-wire-capacitance.rst``: which extraction counts, the nets that miss the
  wire-capacitance figure and why, and two RC tables.
- ``014-clock-tree.rst``: the designed trunk, the SLVT tree and the macro
  branches moved by ECO, against the skew and insertion targets.
- ``015-stage-margins.rst``: stage margins from the drift of runs 015 and 017,
  and the stage-slack figure on run 020.
- ``021-closing-signoff.rst``: the closing ``make signoff`` on a clean checkout,
  SIGNOFF PASS from the sign-off command with three project figures open, the
  hand-off views, and what went unchecked; ``runs/signoff.csv`` is its record.
- ``022-wire-environment.rst``: the wire-capacitance spread against the local
  routing density, the fill experiment, and the even placement with a refitted
  RC table.
- ``023-macro-clock-spine.rst``: the tables and rings on balanced trees of
  their own with one delay chain each, and the feed clock pin at the
  registers' centroid.
- ``025-release-signoff.rst``: the release run of 1.0 on a clean checkout,
  SIGNOFF PASS from the sign-off command with three project figures open, and
  the hand-off views of that layout; ``runs/signoff.csv`` is its record.
- ``026-eco1-layout.rst``: the ECO stage of release 1.1 on 1.0's final
  layout, from a miss of 474 ps to +15.6 ps, the read select that sign-off's
  equivalence check refused, and the clock leaves of the new registers.
- ``027-release-1.1.rst``: the release run of 1.0 and 1.1 on a clean
  checkout, both sign-off runs, the project's checks of both layouts and the
  hand-off views of 1.1; ``runs/signoff.csv`` holds the ECO's record.
- ``028-eco1-bench-table-phase.rst``: the ECO's bench logs one event from
  every table, and the mutation check of 1.1 then catches 26 of 30.
- ``029-eco1-signoff.rst``: the whole sign-off run of 1.1 with run 028's
  bench on run 027's layout, SIGNOFF PASS with 31 checks.
- ``030-release-2.0-layout.rst``: the first layouts of release 2.0, the
  clock tree against the 75 ps slew limit (skew met, insertion delay 32 ps
  later than 1.0's), the spares and the clock pin, and 1.0 and 1.1 rebuilt
  byte for byte from this checkout.
- ``031-wire-environment-rule.rst``: the fourth attempt at the wire figure,
  a spacing rule on every long net with the table refitted (82.7% to 84.6%),
  and why it was not adopted.
- ``032-release-2.0.rst``: the release run of 2.0 on a clean checkout, its
  fault check lost to a full disk, and the sign-off command run again on
  the same layout, SIGNOFF PASS with 28 checks; ``runs/signoff.csv`` is its
  record.
- ``033-stage-slack-synthesis.rst``: why synthesis gives 2.0's netlist no
  slack with clock trees, its own timing of the netlist as the stage's figure
  with a margin of -141 ps, each stage against the extracted result of 1.0
  and 2.0, and the synthesis aim that comes out as 0.
- ``034-clock-tree-buffers.rst``: why 2.0's clock tree has some 540 more
  buffers than 1.0's (the tree builder's balancing to its 15 ps skew bound),
  and the delay-cell balancing that the next base-layer revision should use.
- ``035-eco2-trials.rst``: the trials of release 2.1's metal-only change on
  2.0's spares, from a 1.1 ns miss to closure at 2.0's slack.
- ``036-release-2.1.rst``: the release run of 2.1 on a clean checkout, 2.0
  against 2.1, and the sign-off of 1.0 and 1.1 in their tree.
- ``037-release-2.1-verdict.rst``: the release run of 2.1 on a clean
  checkout of its last commit, SIGNOFF PASS with 29 checks and its record
  written, and 1.0's sign-off in its tree with its record compared, SIGNOFF
  PASS with 28 checks.
- ``039-clock-trees-3.0.rst``: 3.0's register tree built without the tree
  builder's skew bound and balanced by delay cells (958 clock buffers and
  delay cells against 1,870, and 307.0 ps at the latest register against
  393.0 ps at the clock stage), and why 2.0's fabric tree had 13 buffers.
- ``040-wire-attempt-3.0.rst``: the fifth wire-capacitance attempt, the
  long-net spacing rule built in from placement with global routing in two
  passes, 88.0% with a table fitted to another trial, not adopted.
- ``041-layout-3.0.rst``: 3.0's first layouts, with synthesis at its aim,
  the new register tree and the derived outline; the synthesis margin of
  40 ps measured on 041b and checked on 041c.
- ``042-write-back-queue.rst``: the tables' write-back queue, which gives a
  lone lane one record per cycle on random series (0.888 before) and leaves
  0.499 on one bank pair; its layouts, the ECO's clock reach and the tree's
  slew aim of 50 ps, and 3.0's release run on a clean checkout.
