031: wire capacitance with a spacing rule on long nets
=====================================================

This is the fourth attempt at the wire figure, and the first that changes
the routing environment of the long nets rather than the table or the
placement. The trials ran on 030a's layout, which reads 61.8% of its 17,462
nets over 20 um within 15% of
sign-off's extraction, with the committed table (median 0.942, p10 0.764,
p90 1.158). The best per-layer table fitted to that layout reaches 64.0%.
Runs 013 and 022 put the cause at the coupling to neighbours on the same
layer, which takes about half of a net's capacitance and varies with how full
its tracks are. The kit's extraction rules show why one figure per layer can't
follow it. A minimum-width M4 wire with a neighbour on each side at minimum
spacing has 0.252 fF/um, and a lone one 0.129 fF/um. With one empty track on
each side it has 0.148 fF/um, and with two 0.141 fF/um (M6: 0.279, 0.127,
0.149 and 0.136). So we tried to give every long wire an empty track beside it,
which leaves only the difference between one empty track and more.

How the trials were run
-----------------------

Every trial starts from 030a's clock-tree database, so placement
and tree are the same. Global routing runs a copy of ``flow/global_route.tcl``,
and detailed routing, the ECO and fill run the flow's own scripts, at four
threads. Each figure is read by ``scripts/correlate_wires.py`` on the final DEF
and the ECO's SPEF, which is sign-off's extraction. A copy with no change (B)
gave 030a's final DEF byte for byte. The change that built N2 is kept
off the flow, because it was not adopted.

- D: global routing may fill half of each signal layer
  (``set_global_routing_layer_adjustment`` 0.5 against 0.25).
- N: every signal and clock net whose pins span 12 um or more gets a
  non-default rule with twice the minimum spacing on M3 to M7 (0.036, 0.048
  and 0.064 um) before global routing, and the nets that repair makes get it
  too. The span catches 17,292 of the 17,470 nets that route over 20 um.
  That is 21,871 nets and 82% of the signal wire. M2 keeps the default rule,
  because it carries the pin access of every row.
- C: N and D together.
- N2: N, built with the table fitted to N.
- L: the same rule, but set after global routing, so that only the detailed
  router sees it, built with the table fitted to N.

The table was fitted to N's final layout (``scripts/fit_spacing.py``) and
checked on C, N2 and L.

.. list-table::
   :header-rows: 1

   * - Layer
     - Committed spacing
     - fF/um
     - Spacing fitted to N
     - fF/um
   * - M2
     - 0.034 um
     - 0.1757
     - 0.030 um
     - 0.1929
   * - M3
     - 0.108 um
     - 0.1073
     - 0.106 um
     - 0.1076
   * - M4
     - 0.062 um
     - 0.1554
     - 0.238 um
     - 0.1229
   * - M5
     - 0.224 um
     - 0.1220
     - 0.240 um
     - 0.1206
   * - M6
     - 0.116 um
     - 0.1476
     - 0.288 um
     - 0.1274
   * - M7
     - 0.266 um
     - 0.1267
     - 0.236 um
     - 0.1238

On M4 to M7 the fitted values are those of a wire with no near neighbour.
The placement estimate's one wire value falls from 0.138 to 0.127 fF/um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - B
     - D
     - N
     - C
     - N2
     - L
   * - nets over 20 um
     - 17,462
     - 17,673
     - 18,026
     - 19,336
     - 19,346
     - 18,160
   * - within 15%, committed table
     - 61.8%
     - 62.9%
     - 73.3%
     - 72.7%
     - 71.2%
     - 71.0%
   * - within 15%, table fitted to N
     - 51.4%
     - 50.4%
     - 84.6% (fit)
     - 84.1%
     - 82.7%
     - 83.0%
   * - within 15%, table fitted to itself
     - 64.0%
     - 67.7%
     - 84.6%
     - 84.2%
     - 83.8%
     - 84.5%
   * - gcell edges over the adjusted capacity, first route and after repair
     - 80, 51
     - 13,890, 5,886
     - 16, 150
     - 4,629, 24,560
     - 15, 202
     - 78, 71
   * - router violations after detailed routing, after the ECO
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 1,482
     - 0, 0
     - 0, 30,355
   * - setup and hold at global routing (ps)
     - +13.8, +0.3
     - +11.2, +0.1
     - -14.3, -4.4
     - +4.8, -7.9
     - -163.6, -4.4
     - +18.1, -2.6
   * - setup and hold before the ECO (ps)
     - -0.4, -4.5
     - +0.1, -3.2
     - -5.1, -5.6
     - -17.2, -4.6
     - -73.4, -4.6
     - -21.1, -5.5
   * - setup and hold after the ECO (ps), slew violations
     - +15.6, +2.1, 0
     - +19.7, +2.1, 0
     - +14.3, +1.8, 0
     - +15.4, +2.1, 0
     - +7.7, +2.1, 2
     - +16.3, +0.6, 0
   * - signal wire after detailed routing
     - 1,355,053 um
     - 1,377,765 um
     - 1,447,471 um
     - 1,478,974 um
     - 1,448,287 um
     - 1,418,460 um
   * - global route, detailed route, ECO (s)
     - 35, 119, 284
     - 39, 120, 319
     - 874, 1,095, 974
     - 287, 1,126, 904
     - 816, 895, 1,021
     - 29, 1,178, 2,382

Every edge over its adjusted capacity still had free tracks, and global
routing stops on any overflow, so none of the trials overflowed. By coupling
share, B with the committed table against N with its own:

.. code-block:: text

   coupling share          B (committed table)                 N (table fitted to N)
                     nets  within    p10  median    p90     nets  within    p10  median    p90
   0.0 to 0.3        3411   60.0%  0.976   1.118  1.305     9319   82.2%  0.939   1.041  1.198
   0.3 to 0.4        3341   85.9%  0.903   1.019  1.157     4195   92.4%  0.886   0.980  1.110
   0.4 to 0.5        4125   82.7%  0.835   0.941  1.088     2798   87.4%  0.849   0.924  1.049
   0.5 to 0.6        3759   53.5%  0.766   0.859  0.986     1340   76.0%  0.827   0.890  0.990
   0.6 to 0.7        2212   19.3%  0.706   0.783  0.891      346   69.7%  0.817   0.877  0.983
   0.7 to 1.0         614    3.3%  0.631   0.711  0.802       28   75.0%  0.818   0.904  1.026

The rule halves the coupling share (median 0.45 to 0.29) and the spread
within a 20 um tile (p90 less p10, median over tiles, 0.312 to 0.177). What
is left now lies mostly between regions of the block: 10 um tiles take 69% of
the variance of the log ratio on N, against 50% on B. The 1,122 nets in empty
ground (other nets' density under 0.1, on the west strip, the south-east corner
and among the tables) read 18% high, and the 1,251 in the middle of the band
(density 0.4 or more) read 12% to 14% low. The router also moves wire
onto M2, which keeps the default rule (29.5% of the signal wire on N against
17.5% on B). The density cap of D changes little, because it spreads wire over more gcells but leaves neighbours
side by side within each one.

Decision
--------

The rule is not adopted. It took the figure from 61.8% to 82.7% on the layout
built with the fitted table (N2), and routing stayed clean there with setup
met (+7.7 ps), but that layout keeps two slew violations and fails the
stage-slack correlation, and the figure is still short of 90%. Set after
global routing, the rule keeps global routing's timing but is not routable in
the middle of the band. The figure stays open in ``signoff/pending``.

What failed or went unchecked
-----------------------------

- No trial reaches 90%. The best table holds 84.6% on the layout that it was
  fitted to and 82.7% to 84.1% on the others.
- With the rule, global routing takes 874 s against 35 s. The router drops
  the rule for congestion on at least 1,000 nets (its warnings stop there,
  and the database keeps the rule on them) and detours the others. The feed
  clock's worst paths then start the repair about 100 ps behind B. On N2 the repair
  ended at -163.6 ps, and the stage-slack correlation fails there: global
  routing reads 161.3 ps and routing 86.1 ps below the extracted result,
  against 30 ps. N2 also ends with two slew violations. Set after global
  routing (L), the rule leaves global routing as fast and as close as B.
- C ends the ECO with 1,482 router violations and L with 30,355, most of
  them shorts on M2 in the middle of the band (more nets than tracks). The
  ECO's summary gives no router count, so the flow would have passed both
  layouts on. L's routing stage also reads 42.4 ps below the extracted
  result.
- The rule raises the feed clock's slew. On N at the slow corner
  (``scripts/clock_report.tcl``) the worst clock slew is 74.9 ps against the
  75 ps limit (B: 69.8 ps), with skew 29.6 ps (B: 23.3 ps) and insertion
  delay 355.6 ps (B: 352.4 ps). The typical and fast corners were not read.
- The detailed router keeps the rule's spacing off the pins and writes 1.6%
  (N) to 3.4% (L) of the wire there at the default rule.
- The trials start at the clock tree, so placement and tree ran with the
  committed table. A full build with the fitted table, the stage margins
  and the wire shares measured again, and the sign-off command were not run.
