021: the closing sign-off of run 020's flow
===========================================

Run 021 is ``make signoff SIGNOFF_RECORD=1`` on a clean checkout of commit
67060a4, with ``build/`` linked to an empty folder and the machine to itself
(eight threads for the layout, four jobs for sign-off). It rebuilt the layout
from the sources, and the final DEF came out byte for byte the one of run 020
(sha256 ``e85f5ffb571b...``). The whole target took 93 minutes: about 5 for the
layout and GDS, 78 for the sign-off command and 6 for the project's own
checks. ``runs/signoff.csv`` holds the line that it wrote. Run 021 is also
the release run of release 1.0, which is not signed off because three project
figures stay open.

The sign-off command printed SIGNOFF PASS. The project's own checks then
failed the target on the two clock targets and the wire-capacitance figure,
which are the three rows left in ``signoff/pending``. Every other project check
passed, the stage-slack figure included.

From the sign-off command::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 529 s
   PASS  lvs          7 of 7 items passed, 674 s
   PASS  electrical   13 of 13 items passed, 1143 s
   PASS  slack        36 of 36 items passed, 1145 s
   PASS  ir           2 of 2 items passed, 1606 s
   PASS  routing      6 of 6 items passed, 2011 s
   PASS  clocks       16 of 16 items passed, 2478 s
   PASS  gatesim      24 of 24 items passed, 2601 s
   PASS  mutants      2 of 2 items passed, 4089 s
   PASS  drc          3 of 3 items passed, 4652 s
   figures: ... power_mw=142.94 period_ns=0.943 setup_slack_ns=0.031096 hold_slack_ns=0.001372 ...
   SIGNOFF PASS mazurka_ofd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the project's checks::

   feed_clk skew 78.6 ps (target 30 ps)                         FAIL
   feed_clk insertion delay 337.5 ps (target 300 ps)            FAIL
   registers alone: skew 31.6 ps, insertion delay 306.1 ps
   FAIL wire_capacitance: 7993 of 13787 nets (58.0%) within 15%, median ratio 1.026, p10 0.836, p90 1.382, at least 90% needed
   PASS setup_slack: 5 stages within 30 ps of flow extracted and sign-off
   PASS scan_shift: 17 chains, 17076 flops, 1259 shift cycles at 10 ns
   PASS reset_check: 4 resets, 8 control outputs
   PASS slvt_share: 15400 of 93354 cells are SLVT (16.5%, limit 28%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011 (layout of run 010)
     - Run 021 (layout of run 020)
   * - sign-off verdict
     - FAIL (a stale pending row)
     - PASS
   * - setup slack at SS
     - +45.6 ps
     - +31.1 ps
   * - hold slack, every corner
     - +0.03 ps
     - +1.37 ps
   * - ECO's own reading of setup and hold
     - +40.4 and +4.6 ps (layout tool's extraction)
     - +30.7 and +2.1 ps (sign-off's extraction)
   * - placed cells after the ECO
     - 96,142
     - 93,354
   * - SLVT share
     - 21.4%
     - 16.5%
   * - power on the workload
     - 142.8 mW
     - 142.9 mW
   * - static IR drop, worst rail
     - 2.13%
     - 2.13% (14.9 mV)
   * - sign-off's clock figures (registers)
     - 31.9 ps skew, 335.9 ps latency
     - 29.2 ps skew, 283.5 ps latency
   * - project clock report at SS (registers and macros)
     - 46.5 ps, 368.9 ps
     - 78.6 ps, 337.5 ps
   * - registers alone at SS
     - not reported
     - 31.6 ps, 306.1 ps
   * - wire capacitance within 15%
     - 52.2% (layout tool's extraction)
     - 58.0% (sign-off's extraction)
   * - stage slack against extracted
     - clock tree -60.0 ps, global route -33.1 ps
     - every stage within 15 ps
   * - run time of the whole sign-off
     - about 65 minutes
     - 78 minutes

The skew in the project's report rose from 46.5 to 78.6 ps while the registers
alone came to 31.6 ps: the SLVT tree made the register tree faster, and the
macro branches, hung on estimated wires, stayed up to 40 ps off (tables 12 and
0 set both extremes). ``runs/014-clock-tree.rst`` gives the attempts.

Hand-off
--------

``make handoff`` then ran in the same checkout at commit 655e500, whose
changes after 67060a4 touch only the hand-off rules and documents, so the
layout was not rebuilt. It wrote all twelve views (GDS, netlist, LEF, Liberty
at SS, TT and FF, SPEF at SS and FF, both SDC files and the scan chain list)
in 3 minutes, and the LEF check passed (691 pins in place, VDD and VSS on 41 M9
straps each, M1 to M7 covered). The SPEF is now sign-off's extraction. The
timing runs that write the views report hold at -1.3 ps (SS), -4.6 ps (TT)
and -5.5 ps (FF). They read the constraints without ``set_driving_cell``,
which the timing model needs, so the ports switch with ideal edges. Sign-off,
with the drivers, reads +1.37 ps. The misses are scan shift paths into SI
pins (the worst at FF ends at ``u_config.g_layout[8].entry[114]$_SDFF_PP0_/SI``),
which sign-off passes in both modes; why the view runs read them 7 ps lower
was not found. The views are estimates, as
``doc/integration.rst`` says.

What was not run or not judged
------------------------------

- The release bars (``signoff run signoff/mazurka_ofd.toml --release``) were
  not run, because three rows stay open.
- Sign-off's DRC ran on 270 of the die's 1,350 windows, and it does not judge
  193,846 markers in 15 rules that stock blocks break too.
- The RTL check rests 1,191 of 52,956 compare points on 20,000 random cycles,
  not on proof.
- Antenna rules: the kit has none, so the check is not applicable.
- Timing and power of the tables and rings rest on the kit's typical-only SRAM
  views.
