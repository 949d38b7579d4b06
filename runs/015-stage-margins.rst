015: stage margins from the measured drift
==========================================

The requirement asks that each stage's worst setup slack, less its margin,
lie within 30 ps of the extracted result. On run 010 the clock-tree stage was
60 ps and global routing 33 ps off, with margins set as shares of the period
(8, 5, 3, 2 and 1%) and read against the layout tool's own extraction.

With the routed layout now extracted as sign-off extracts it and the RC table
taken from the kit's rules (run 013's record), we measured the drift between
each stage's slack and the slack after the ECO on two layouts of the new RC
table, runs 015 and 017, and set each margin to their mean. The table and the
way a stage's repair aims at its margin plus a 10 ps reserve are in
doc/plan.rst (stage margins). Synthesis gives its slack only in its own
estimate of the layout, with clock trees (64 ps), and its 75 ps aim stays,
because the netlist is frozen.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 010, old margins
     - Run 020, margins of the drift
   * - synthesis
     - left out
     - -11.7 ps
   * - placement
     - -6.9 ps
     - +14.4 ps
   * - clock tree
     - -60.0 ps
     - +10.8 ps
   * - global route
     - -33.1 ps
     - +4.9 ps
   * - routed, before the ECO
     - -9.0 ps
     - +5.9 ps
   * - extracted result
     - +40.4 ps (layout tool)
     - +30.7 ps (as sign-off)

.. code-block:: text

   stage  source                                 slack  margin    less  vs flow extracted
   place  5_detail_place.summary.txt             124.1    79.0    45.1              +14.4
   cts    6_cts.summary.txt                       26.5   -15.0    41.5              +10.8
   grt    7_grt.summary.txt                       25.6   -10.0    35.6               +4.9
   drt    9_eco.summary.txt, before the ECO       41.6     5.0    36.6               +5.9
   synth  given                                   64.0    45.0    19.0              -11.7
   PASS setup_slack: 5 stages within 30 ps of flow extracted

Placement is the least steady stage. Its drift was 63 ps in run 015 and 96 ps in
run 017, because its repair aim rose with its margin (44 and 76 ps) and the
repair then went further than the aim. Runs 014 and 016 are left out of the
mean: 014 ended with a hold miss and 016 shares 015's stages up to routing.
The figure on the signed-off layout is in the closing run's record.
