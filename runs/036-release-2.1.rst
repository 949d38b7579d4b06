Run 036: release run of 2.1, and the sign-off of 1.0 and 1.1 in their tree
==========================================================================

Run 036 has two parts, each on a clean checkout with ``build/`` linked to an
empty folder and the tools' thread count at eight.

- 036a: ``make release-signoff`` on a clean checkout of commit 5f86dcf (the
  last commit of 2.0), which rebuilds the tree of 1.0's and 1.1's sources,
  builds both final DEFs, checks them against run 024's and run 027's hashes,
  and runs both sign-offs and their own checks in the tree.
- 036b: ``make gds synth``, then ``make signoff SIGNOFF_RECORD=1
  SIGNOFF_JOBS=2`` on a clean checkout of commit dbe7cb1 (release 2.1), and
  ``make handoff`` on the same build folder from a checkout of commit
  37f2f87, whose only change for the hand-off is that its abstract and timing
  views read the ECO's database (commit ac0d169).

036a: releases 1.0 and 1.1
--------------------------

Both final DEFs matched their hashes (``PASS release`` for
``build/final/mazurka_ofd.def`` and ``build/eco1/final/mazurka_ofd.def``).

::

   SIGNOFF FAIL mazurka_ofd (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mazurka_ofd_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

1.0's sign-off failed its record check alone: the tree of sources held no
``runs/signoff.csv`` (``make release-tree`` left ``runs/`` out), so the check
had nothing to compare with. Every other check passed (setup +16.3 ps,
hold +2.0 ps at FF, IR, DRC, LVS, mutants). While 1.1's sign-off ran, 1.1's
record file (``runs/signoff.csv`` of commit d0597c9) was copied into the
tree, and its record check read it: 16 of 16 figures within 2%. The release
trees now carry their record (``release/NAME/signoff.csv``), so the next
``make release-signoff`` has it from the start. 1.0's sign-off was not run
again.

The trees' own checks fail, as before, on the three rows that stayed open
for those releases:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
   * - Feed clock skew at SS (30 ps)
     - 34.3 ps
     - 36.1 ps
   * - Feed clock insertion at SS (300 ps)
     - 335.4 ps
     - 338.4 ps
   * - Wire capacitance within 15% (90%)
     - 69.4%
     - 67.3%
   * - Scan shift, reset check, floorplan, SLVT share, IR feed points
     - pass
     - pass

So 1.0 and 1.1 are not signed off: 1.1's sign-off command passes, and the
project's rows stay open.

036b: release 2.1
-----------------

At this record's commit the sign-off command was still running. Its checks
that had ended all passed::

   PASS  size         2 of 2 items passed, 97 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  grid         7 of 7 items passed, 277 s
   PASS  frozen       5 of 5 items passed, 372 s
   PASS  crossings    5 of 5 items passed, 432 s
   PASS  placement    4 of 4 items passed, 432 s
   PASS  lvs          7 of 7 items passed, 750 s
   PASS  equiv        6 of 6 items passed, 1439 s
   PASS  rtl          7 of 7 items passed, 2046 s
   PASS  power        4 of 4 items passed, 2724 s
   PASS  bench        16 of 16 items passed, 2781 s
   PASS  macros       11 of 11 items passed, 3198 s
   PASS  electrical   13 of 13 items passed, 3632 s
   PASS  parasitics   3 of 3 items passed, 3635 s
   PASS  slack        36 of 36 items passed, 3643 s
   PASS  corners      11 of 11 items passed, 3645 s
   PASS  ir           2 of 2 items passed, 3698 s
   PASS  coverage     3 of 3 items passed, 3850 s
   PASS  routing      6 of 6 items passed, 5293 s
   PASS  exceptions   3 of 3 items passed, 7389 s
   PASS  clocks       16 of 16 items passed, 7390 s
   PASS  constrained  19 of 19 items passed, 7390 s
   PASS  sdc          23 of 23 items passed, 7391 s
   PASS  gatesim      24 of 24 items passed, 7655 s
   PASS  mutants      2 of 2 items passed, 11696 s

The mutants' survivors are 2.0's known ones (``tb/README.rst``). DRC,
faults and record had not ended at the last commit; the run was at two jobs so
that it could share the machine with run 036a, and took about twice as long
as run 032b's four.

The project's own checks (``make signoff-own``, started by hand in the same
checkout while the sign-off command ran its last checks, on sign-off's
extraction and setup report):

::

   feed_clk skew 28.1 ps (target 30 ps)                         PASS
   feed_clk insertion delay 367.3 ps (target 300 ps)            FAIL
   clock slew, func mode, slow corner: worst 66.5 ps at clkbuf_2_2__f_u_merger__01720_/A (limit 75 ps) PASS
   clock slew at the sinks, func mode, typical corner: worst 42.4 ps at u_config.g_layout\[6\].entry\[114\]$_SDFF_PP0_/CLK (limit 60 ps) PASS
   clock slew, func mode, fast corner: worst 56.6 ps at macro_clock_tables_branch_7/A (limit 75 ps) PASS
   test-clock-slew: ... (limit 10 ps) FAIL                       (the bad case, as it must)
   FAIL wire_capacitance: 11037 of 17678 nets (62.4%) within 15%, median ratio 0.945
   PASS setup_slack: 6 stages within 30 ps of flow extracted and sign-off
   FLOORPLAN FAIL: 2 checks failed (spares_ties, spares_outputs)
   PASS scan_shift: 17 chains, 17145 flops, 1270 shift cycles at 10 ns
   PASS reset_check: 4 resets, 8 control outputs
   PASS slvt_share: 12464 of 97158 cells are SLVT (12.8%, limit 28%)
   PASS points_VDD: 54 feed points, 50 um apart, 0 bumps without a strap of the rail in reach

The floorplan check of dbe7cb1 held every spare to be tied off with its
output open, which a used spare can't be (review E10). Commit 6c3968f gives
it ``--after-change``, which 2.1's own checks now pass: a spare whose output
drives loads carries the change, and the free ones must still be tied off.
On the same final DEF it reads ``PASS spares_outputs: 614 outputs open, 250
spares used by a change`` and ``FLOORPLAN PASS``; a floating input of a free
spare still fails with the option. The own checks were not run again from
that commit.

Stage slack of 2.1 against sign-off's 14.5 ps and the flow's 13.9 ps:

::

   place  5_detail_place.summary.txt             109.0    79.0    30.0              +16.1              +15.5
   cts    6_cts.summary.txt                        5.5   -15.0    20.5               +6.6               +6.0
   grt    7_grt.summary.txt                       19.4   -10.0    29.4              +15.5              +14.9
   drt    9_eco.summary.txt, before the ECO       -0.3     5.0    -5.3              -19.2              -19.8
   synth  given                                 -102.5  -141.0    38.5              +24.6              +24.0
   eco    eco2.summary.txt, routed                14.1     5.0     9.1               -4.8               -5.4

``make handoff`` wrote every view and passed its checks (LEF, SDC, chain
trace: 17,145 flops in 17 chains, the 43 free spare flops on none; spare
list: 250 used, 838 free). Its timer read, functional mode: setup +14.45,
+140.54 and +207.04 ps and hold +12.70, +6.07 and +0.82 ps at SS, TT and
FF; shift mode hold +12.76, +6.09 and +0.85 ps.

The 2.0 tree rebuilt run 032's final DEF byte for byte (``PASS release``),
and the ECO on it wrote final DEF ``48fe299559098fa6...``, the same as the
ECO run in the working checkout.

A first attempt, on a clean checkout of commit f27deb0, stopped at once:
``make signoff`` built the GDS but not the synthesis of 2.1's RTL that the
equivalence check compares with (``files.synth``). The target now builds
both. Its sign-off process, left running when its make was stopped, wrote
error files into the second checkout's sign-off folder and cut that
checkout's ``runs/signoff.csv`` down to one row when the first checkout was
removed. The second run refused the folder ("holds files that signoff did
not write"); the folder was emptied, and the record file was checked out
again from the commit before the run's record check.

2.0 against 2.1
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (runs 032 and 032b)
     - 2.1 (run 036b)
   * - Spares used, free
     - 0, 1,088
     - 250 (135 logic, 21 flops among them, 99 buffers, 2 delay cells, 14
       high ties), 838
   * - Nets routed again, new nets
     -
     - 229, 250
   * - Router violations after the ECO
     - 0
     - 0
   * - Setup at SS, the flow's reading of the extracted layout
     - +15.0 ps
     - +13.9 ps (ECO stage)
   * - Setup, func, SS / TT / FF (hand-off timer)
     - +15.58 / +140.59 / +207.08 ps (sign-off)
     - +14.45 / +140.54 / +207.04 ps
   * - Hold, func, SS / TT / FF (hand-off timer)
     - +12.84 / +6.77 / +1.53 ps (sign-off)
     - +12.70 / +6.07 / +0.82 ps
   * - Stage-slack correlation, worst stage against the extracted result
     - 20.3 ps (synthesis not compared then; +23.5 ps with run 033's figure)
     - 24.6 ps (synthesis of 2.0), ECO stage −4.8 ps
   * - Wire capacitance within 15%
     - 62.4%
     - 62.4% (the ECO's extraction)
   * - Scan flops on chains
     - 17,124
     - 17,145

Five worst paths
~~~~~~~~~~~~~~~~

From ``scripts/worst_paths.tcl`` on each final DEF with the flow's
extraction as sign-off extracts (2.0: run 032's layout; 2.1: the ECO's last
extraction), functional mode, in the ``feed_clk`` group.

Setup at SS:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - 2.0
     - 2.1
   * - ``g_lane[3].u_framer.u_ring.u_regfile/rdata_out[55]``
     - ``g_lane[3].u_framer.start_word[4]/D``
     - +15.57 ps
     - +14.45 ps
   * - ``g_bank[7].u_update.u_table.u_ram/rd_out[14]``
     - ``g_bank[7].u_update.ecc_corrected/D``
     - +15.73 ps
     - +15.67 ps
   * - ``g_lane[2].u_framer.u_ring.u_regfile/rdata_out[56]``
     - ``g_lane[2].u_framer.start_word[6]/D``
     - +16.13 ps
     - +17.93 ps
   * - ``g_lane[3].u_framer.u_ring.u_regfile/rdata_out[55]``
     - ``g_lane[3].u_framer.start_word[3]/D``
     - +17.66 ps
     - +16.54 ps
   * - ``u_merger.g_lane[3].grant_select[5]``
     - ``g_bank[3].u_update.u_table.u_ram/addr_in[4]``
     - +18.76 ps
     - +18.14 ps

Hold at FF:

The five worst of each release, in the ``feed_clk`` group; every one is a
scan link (SI) or a table input, and none of them is a net of the change.

.. list-table::
   :header-rows: 1

   * - Release
     - Start
     - End
     - Slack
   * - 2.0
     - ``g_lane[0].u_framer.in_data[12]``
     - ``g_lane[0].u_framer.u_ring.u_regfile/wdata_in[12]``
     - +1.53 ps
   * - 2.0
     - ``g_lane[1].u_price_scale.ask_high[3]``
     - ``g_lane[0].u_extractor.unit_desc[0][15]/SI``
     - +2.02 ps
   * - 2.0
     - ``g_lane[0].u_framer.win_data[45]``
     - ``g_lane[0].u_extractor.lay_window[80]/SI``
     - +2.10 ps
   * - 2.0
     - ``g_lane[0].u_framer.g_slot[2].word[0]``
     - ``u_bridge.reply_rdata[25]/SI``
     - +2.10 ps
   * - 2.0
     - ``g_bank[6].u_update.ecc_word[5]``
     - ``g_bank[6].u_update.result_word[5]/D``
     - +2.10 ps
   * - 2.1
     - ``u_merger.g_lane[1].g_slot[7].stored_fields[4]``
     - ``u_merger.g_lane[1].g_slot[2].stored_fields[4]/SI``
     - +0.82 ps
   * - 2.1
     - ``g_lane[2].u_framer.g_slot[1].word[6]``
     - ``g_lane[3].u_framer.lane_ready/SI``
     - +0.91 ps
   * - 2.1
     - ``g_lane[0].u_framer.g_slot[2].word[0]``
     - ``u_bridge.reply_rdata[25]/SI``
     - +1.55 ps
   * - 2.1
     - ``u_merger.g_lane[1].g_slot[3].stored_fields[39]``
     - ``u_merger.g_lane[1].g_slot[2].stored_fields[37]/SI``
     - +1.74 ps
   * - 2.1
     - ``u_merger.g_lane[1].g_slot[3].stored_fields[55]``
     - ``u_merger.g_lane[1].g_slot[2].stored_fields[57]/SI``
     - +1.97 ps

Hold at FF lost about a picosecond on scan links of 2.0 that the change
does not touch. Their cause was not traced; the new flops' loads on the
clock leaves that they share are the likely one. The ECO stage repairs hold
only below zero, so these stand.

What was not run or not checked
-------------------------------

- The GDS files of 2.0 and 2.1 were not compared layer by layer; sign-off's
  frozen check compares the DEFs (review E10).
- Routed against estimated length of the new nets was not reported (E14).
- ``make release-signoff`` was not run again after the trees got their
  record files, so 1.0's sign-off command stands at SIGNOFF FAIL on its
  record check.
