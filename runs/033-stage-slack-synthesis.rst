033: the synthesis figure of the stage-slack correlation
========================================================

The stage-slack check compares each stage's worst setup slack, less its
margin, with the extracted result of the routed layout. For synthesis it read
the slack with clock trees that synthesis adds to the last note of its log.
The log of 1.0's netlist has it (64 ps), and 2.0's has only the note's main
figure, a miss of 36 ps, so release 2.0's check had no synthesis figure and
failed on it (run 032).

Cause
-----

Synthesis closes its log with one slack for the run. By its own description,
where its timing of the whole design with ideal clocks comes out lower than
its estimate of the layout, it gives that timing and adds the estimate with
clock trees, and otherwise the estimate stands alone. So the clock-tree figure
comes and goes with the build, and no input of 2.0 turns it off. We
synthesized copies of the inputs at four threads in a folder of our own,
changing one thing at a time.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Netlist
     - Main figure
     - With clock trees
     - Own timing of the netlist
   * - 1.0's tree
     - release's, byte for byte
     - -102 ps
     - 64 ps
     - -148.3 ps
   * - 1.0's tree with 2.0's clock-path slew limit
     - the same bytes
     - -102 ps
     - 64 ps
     - -148.3 ps
   * - 2.0's sources (commit 5f86dcf)
     - release's, byte for byte
     - -36 ps
     - none
     - -102.5 ps
   * - 2.0 without the clock-path slew limit
     - the same bytes
     - -36 ps
     - none
     - -102.5 ps
   * - 2.0 without the keep on the revision ties
     - the same bytes
     - -36 ps
     - none
     - -102.5 ps
   * - 2.0 with the revision bits as constants in the RTL
     - new
     - -6 ps
     - 106 ps
     - -86.7 ps
   * - 2.0, seeds 1, 2, 3 and 4
     - new
     - -36, +26, -38, -3 ps
     - at seed 4 only, 53 ps
     - -155.5, -153.0, -123.1, -106.4 ps
   * - 2.1's RTL (commit 8a236e5)
     - new
     - -25 ps
     - 80 ps
     - -54.5 ps

The dont-use list and every other setting are the same for both releases
(``synth_settings.tcl`` is identical). The slew limit and the keep on the ties
leave 2.0's netlist and log exactly as they were, while the same RTL gives
the clock-tree figure at one seed of four. Read by that description, 2.0's
-36 ps is its slack with clock trees, 100 ps below 1.0's 64 ps, and no one
margin puts both within 30 ps of their layouts. The log does not settle it,
though, because in runs without the addition it still names the latest path
of the ideal-clock timing.

We also found that synthesis never aimed at 75 ps. The script gives it the
share ``(943 - 75) / 943`` of the period, which Tcl divides as integers, so the
share is 0. Synthesis then built and estimated at a relaxed period of 1264 ps
for 1.0's netlist and 1271 ps for 2.0's, with a fifth of it left unused,
instead of at 943 ps with 75 ps unused (``tools/README.rst``, Synthesis). With
the share computed in floating point, the main figure came to +76, +75 and
+64 ps for the RTL of 1.0, 2.0 and 2.1, each without the clock-tree addition,
and the netlists were 2,200 to 3,100 cells smaller. That change makes new
netlists, so it is not made while 1.0 and 2.0 are rebuilt byte for byte.

Fix
---

The check now takes synthesis's own timing of the written netlist, the worst
setup slack at the block's 943 ps clock with ideal clocks and wires estimated
from fan-out, which synthesis writes into ``build/synth/results.txt`` in every
run. It reads -148.3 ps on 1.0's netlist and -102.5 ps on 2.0's. The
synthesis script is unchanged, so the netlists are too. The reruns above
reproduced both released netlists (sha256 ``7c5ad5a1e0ff...`` for 1.0 and
``5e8783eb4011...`` for 2.0), and the build folders' netlists carry the same
hashes.

The old 45 ps margin belonged to the clock-tree figure. The new one is the
mean drift of the two signed-off layouts, (-163.9 - 117.5) / 2 = -141 ps,
measured as ``doc/plan.rst`` (Stage margins) derives the others. Synthesis has
no repair, so this margin changes no layout. The margins of the layout stages
stay as runs 015 and 017 set them, because they hold on both releases.

Each stage against the extracted result
---------------------------------------

The layouts are 1.0's of run 024 (signed off in run 025, final DEF
``7e343f685e33...``) and 2.0's of run 030e (signed off in run 032b, final DEF
``ec70a6acb980...``), as they stand in the build folders. Slack in ps, each
stage less its margin, against the flow's extraction (15.6 and 15.0 ps) and
sign-off's setup slack (16.3 and 15.6 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - 1.0 slack
     - 1.0 against flow, sign-off
     - 2.0 slack
     - 2.0 against flow, sign-off
   * - synthesis, clock trees (old)
     - 45
     - 64.0
     - +3.4, +2.7
     - none
     - not compared
   * - synthesis, own timing (new)
     - -141
     - -148.3
     - -22.9, -23.6
     - -102.5
     - +23.5, +22.9
   * - placement
     - 79
     - 108.3
     - +13.7, +13.0
     - 109.0
     - +15.0, +14.4
   * - clock tree
     - -15
     - 6.6
     - +6.0, +5.3
     - 5.5
     - +5.5, +4.9
   * - global route
     - -10
     - 12.9
     - +7.3, +6.6
     - 19.4
     - +14.4, +13.8
   * - detailed route, before the ECO
     - 5
     - 10.8
     - -9.8, -10.5
     - -0.3
     - -20.3, -20.9

The check on 2.0's build folder, through ``make correlate``:

.. code-block:: text

   stage  source                                 slack  margin    less  vs flow extracted
   place  5_detail_place.summary.txt             109.0    79.0    30.0              +15.0
   cts    6_cts.summary.txt                        5.5   -15.0    20.5               +5.5
   grt    7_grt.summary.txt                       19.4   -10.0    29.4              +14.4
   drt    9_eco.summary.txt, before the ECO       -0.3     5.0    -5.3              -20.3
   synth  given                                 -102.5  -141.0    38.5              +23.5
   PASS setup_slack: 5 stages within 30 ps of flow extracted

With a results file whose worst slack reads ``none`` the same target prints
``FAIL setup_slack: over 30 ps or not compared: no slack for synth``, and
``make test-correlate`` still catches its bad cases.

Today's margins hold on both releases, within 24 ps at every stage. The
synthesis row holds by 23.5 ps at most, and its figure moves with each build
(-102.5 to -155.5 ps over five seeds of 2.0's RTL). A synthesis of 2.1's RTL
gives -54.5 ps, which would read about 70 ps optimistic against this margin,
so a 2.1 laid out from a new synthesis will fail the synthesis row. A
metal-only 2.1 on 2.0's layout has no stages of its own before routing, as
1.1 had none.

Not checked: the whole sign-off of 2.0 was not run again, so ``make signoff``
has not yet read the new figure beside sign-off's setup report, and the row
stays in ``signoff/pending``. The margins of the two releases' means (93, -9,
1 and -10 ps for the layout stages) were not tried, because each moves its
stage's repair and so every layout.
