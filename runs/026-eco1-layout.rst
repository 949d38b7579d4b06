026: the ECO of release 1.1 on 1.0's layout
===========================================

Run 026 is the development of the ECO stage (``make eco1``, ``flow/eco1.tcl``
with ``scripts/eco1_patch.py``) on the final database of run 024, which make
rebuilt from 1.0's sources and checked against run 024's hash. Each attempt
below is one run of the stage with eight threads, about six minutes from the
start database to the final DEF; the one with six threads is marked. The
figures are the stage's own, on sign-off's extraction of its routed layout.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Setup after routing
     - Setup and hold at the end
   * - 026a
     - the log's selection as a priority loop, each cell placed at the mean
       of its pins
     - -474.0 ps
     - -191.7 ps, hold -1.7 ps, after three rounds
   * - 026b
     - the selection written as a tree of four levels
     - -459.1 ps
     - -189.5 ps; synthesis gave a chain again
   * - 026c
     - the log's cells packed onto their common mean
     - -259.7 ps
     - not repaired; the detailed router took 13 minutes
   * - 026d
     - the log's cells drawn to a quarter of their spread, and the read data
       merge gates placed at their register
     - -93.3 ps
     - -32.4 ps: 1.0's read path into ``config_rdata`` had 50 ps and the
       merge gate took it
   * - 026e
     - cells of 1.0 on failing paths swapped to SLVT in place
     - -93.3 ps
     - +15.6 ps, hold +2.0 ps
   * - 026f
     - the read select decodes like 1.0's read mux (below), and each log
       gate hangs on the leaf nearest the registers' median arrival
     - -103.8 ps
     - +15.6 ps, hold +2.1 ps; 609 cells added, 56 cells of 1.0 swapped
   * - 026g (six threads)
     - each new result register beside its twin ``result_corrected`` and
       on that register's leaf
     - -88.1 ps
     - +15.5 ps, hold +2.1 ps; 617 cells added

What failed first was the log's selection across the block. The sixteen
tables' result registers lie along the whole table row, and with every cell
at the mean of its own pins the levels of the selection alternated between
its ends, so that each of eleven gates drove 10 to 20 fF of wire. Drawing the
log's cells together leaves one long wire per tap from the tables, which
repair buffers, and a short selection. Packed onto one point, they made the
detailed router work for 13 minutes on the crowded spot.

Sign-off's equivalence check then found 16 registers of ``config_rdata``
different from the patched synthesis (a whole sign-off run of 026e, stopped
after the check). The
read mux of 1.0 decodes address bits 9:6 only as "the layout table or not",
so its words 6 and 7 of group 3 answer at every address whose bits 9:6 are
not 0001 (0x1B6 reads like 0x036), while the first select decoded 0x036
exactly. The AHB slave never passes those addresses, but the check compares
next-state functions. The select now decodes as the read mux does, and a
random evaluation of the 19 rewired registers' cones against the patched
synthesis found no difference.

The project's clock report on 026f read skew 42.3 ps and insertion
delay 343.9 ps at SS, against 1.0's 34.3 and 335.4 ps: a new result
register, hung on another leaf of its group's gated clock, came 8.5 ps after
1.0's latest register. Beside its twin, on the twin's leaf (026g), the latest
register is again one of 1.0 (``g_bank[7].u_update.read_older``), at
338.4 ps, with skew 36.1 ps; the new flops lie within 1.0's spread. The
3 ps that 1.0's own latest register lost come from the rerouted
neighbourhood of the tree.

Development sign-off of 026f (``signoff run signoff/mazurka_ofd_eco1.toml
--only`` with every group but bench, coverage, mutants, drc and the
faults), the layout of 026f::

   PASS  frozen       5 of 5 items passed, 299 s
   FAIL  lvs          0 of 3 items passed, 514 s
   PASS  equiv        6 of 6 items passed, 791 s
   PASS  slack        36 of 36 items passed, 947 s
   PASS  rtl          7 of 7 items passed, 1348 s
   PASS  power        4 of 4 items passed, 1530 s
   PASS  routing      6 of 6 items passed, 1877 s
   PASS  ir           2 of 2 items passed, 2049 s
   PASS  gatesim      24 of 24 items passed, 2062 s
   PASS  clocks       16 of 16 items passed, 2090 s
   figures: ... power_mw=144.16 setup_slack_ns=0.016273 hold_slack_ns=0.002044 ...

The LVS failure was a stale GDS: it was merged from the DEF of 026a and not
again, so its cells and wires differ from the DEF of 026f. It says nothing
of the layout, and the release run merges the GDS again. The goals check
lacked the bench's figure, because the bench was left out. Frozen read
cells_added 609, cells_removed 0, cells_moved 0, cells_resized 56 and
nets_rerouted 1526; the router changed the wires of about 560 nets beyond the
962 that the stage routed again (353 of 1.0 and 609 new). Not run here: DRC, mutants,
coverage and the faults, which the release run runs.

The 16 mutants of the new logic (``eco/mutants``) were run as the
configuration's faults on their own (``--only faults``): all 16 turned the
bench from passing to failing.
