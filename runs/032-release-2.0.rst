032: the release run of 2.0
===========================

Run 032 is ``make signoff SIGNOFF_RECORD=1`` at eight threads on a clean
checkout of commit cdd0908, with ``build/`` linked to an empty folder. It
rebuilt the layout of run 030e byte for byte (final DEF
``ec70a6acb98019da...``), ran the sign-off command and then the project's
own checks.

The sign-off command
--------------------

The command passed 27 checks and could not run one. Its fault check copies
the project, build folder included, once for each of the 18 faults, and the
machine's disk ran out under the copies:

.. code-block:: text

   ERROR faults       0 of 18 items passed, 9 s
           error log_01_highest_table: the project could not be copied: [Errno 28] No space left on device
   SIGNOFF FAIL mazurka_ofd (not signed off): 27 passed; failed: faults; not applicable: lock, frozen, antenna, rebuilt, levels, record

Old build folders of earlier runs (about 100 GB) were removed, and run 032b
ran the sign-off command alone (``signoff run signoff/mazurka_ofd.toml -j 4
--record``) on the same layout in a second clean checkout of the same commit,
whose build folder held only the synthesis, the final DEF, netlist and GDS
of run 032:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 704 s
   PASS  electrical   13 of 13 items passed, 1649 s
   PASS  slack        36 of 36 items passed, 1653 s
   PASS  ir           2 of 2 items passed, 2417 s
   PASS  clocks       16 of 16 items passed, 3051 s
   PASS  mutants      2 of 2 items passed, 4589 s
   PASS  drc          3 of 3 items passed, 5304 s
   PASS  faults       18 of 18 items passed, 370 s
   SIGNOFF PASS mazurka_ofd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

It took 95 minutes. ``--record`` wrote its figures into ``runs/signoff.csv``.
The lock check is not applicable in a checkout that has no locked limits
beside it.

The figures of 032b, from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (run 032b)
     - 1.0 (run 027)
     - 1.1 (run 027)
   * - Setup, func, SS / TT / FF
     - +15.58 / +140.59 / +207.08 ps
     - +16.28 / +174.15 / +248.63 ps
     - +16.23 / +173.21 / +248.15 ps
   * - Hold, func and shift, SS / TT / FF
     - +12.84 / +6.77 / +1.53 ps
     - +7.40 / +5.84 / +2.03 ps
     - +9.18 / +6.66 / +2.07 ps
   * - Static IR drop, power
     - 2.08%, 143.73 mW
     - 2.08%, 143.75 mW
     - 2.08%, 144.16 mW
   * - Placed cells
     - 97,158
     - 94,174 (the flow's count, run 024)
     - 94,791 (1.0's and 617 added)
   * - Clock skew (sign-off's, registers), port-register skew
     - 28.2 ps, 9.4 ps
     - not read here
     - not read here
   * - Mutants, control mutants, lines, branches
     - 86.7%, 95%, 100%, 99.25%
     - 26 of 30, 19 of 20
     - 26 of 30 (run 028)
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0

The project's own checks
------------------------

Run 032's own checks ran on its layout after the sign-off command, with
sign-off's SS parasitics for the wire figure:

.. code-block:: text

   feed_clk skew 28.1 ps (target 30 ps)                         PASS
   feed_clk insertion delay 367.3 ps (target 300 ps)            FAIL
   clock slew, func mode, slow corner: worst 66.5 ps at clkbuf_2_2__f_u_merger__01720_/A (limit 75 ps) PASS
   clock slew at the sinks, func mode, typical corner: worst 42.3 ps at u_config.g_layout\[6\].entry\[114\]$_SDFF_PP0_/CLK (limit 60 ps) PASS
   clock slew, func mode, fast corner: worst 56.6 ps at macro_clock_tables_branch_7/A (limit 75 ps) PASS
   test-clock-slew: clock slew, func mode, slow corner: worst 66.5 ps at clkbuf_2_2__f_u_merger__01720_/A (limit 10 ps) FAIL
   FAIL wire_capacitance: 10889 of 17453 nets (62.4%) within 15%, median ratio 0.948, p10 0.771, p90 1.169, at least 90% needed
   FAIL setup_slack: over 30 ps or not compared: no slack for synth
   FLOORPLAN PASS  (spares, clock pin, utilization 52.0%, chains, pins, layers and the rest)
   PASS scan_shift: 17 chains, 17124 flops, 1262 shift cycles at 10 ns
   PASS reset_check: 4 resets, 8 control outputs
   PASS slvt_share: 12464 of 97158 cells are SLVT (12.8%, limit 28%)
   PASS points_VDD: 54 feed points, 50 um apart, 0 bumps without a strap of the rail in reach

The shift mode reads the same slews as the functional mode at each corner.
The three that fail are the open rows of ``signoff/pending``. ``make
handoff`` then wrote 2.0's views from the same layout in the working
checkout: timing within 0.5 ps of sign-off at every corner and mode, the LEF
and SDC checks pass, and the spare list goes with them.

What was not run: ``--release`` (rows are open), and the sign-off of 1.0 and
1.1 in their rebuilt tree (``make release-signoff``), whose layouts are byte
for byte those that runs 025, 027 and 029 signed off.
