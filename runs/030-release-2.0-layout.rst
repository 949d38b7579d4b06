030: the first layouts of release 2.0
=====================================

Release 2.0 takes 1.1's error log into the RTL, adds the ``ID`` revision
field, the spare cells, the derived clock pin and a clock-path slew limit of
75 ps. Run 030 brought the layout up from that RTL with ``make final`` at
eight threads (030a at six), tried the clock tree against the new limit,
and rebuilt releases 1.0 and 1.1 from this checkout.

Releases 1.0 and 1.1 rebuilt
----------------------------

``make release-1.1`` built the tree of 1.1's sources from this checkout,
ran its ``make final`` and ``make eco1`` and checked both DEFs:

.. code-block:: text

   PASS release-tree: build/release/1.1/tree holds the 138 files of release/1.1/files.sha256
   PASS release: build/final/mazurka_ofd.def is the release's final DEF         (7e343f685e33..., run 024)
   PASS release: build/eco1/final/mazurka_ofd.def is the release's final DEF    (a9a810a06c26..., run 027)

The clock tree and the slew limit
---------------------------------

030b put the limit into both SDC files and let the tree builder build to
it. Its final layout met the limit at SS (72.4 ps) and, for the first time
on the even placement, the skew target (26.9 ps over registers and
macros), but the latest register came at 370.9 ps against 1.0's 335.4 ps.
CTS trials on 030b's detailed placement, each the clock stage alone at
eight threads, showed where the delay came from. The tree builder holds
every net of the tree to the constraints' clock-path limit, not only the
leaves that its own 60 ps aim covers:

.. list-table::
   :header-rows: 1

   * - Clock stage on
     - Clock-path limit
     - Tree buffers
     - Levels
     - Latest register, placement wires
     - Worst clock slew, SS
   * - 2.0's placement
     - libraries' 320 ps
     - 1,643
     - 9
     - 339.9 ps
     - 121.7 ps (a leaf buffer behind a merger gate)
   * - 2.0's placement
     - 75 ps
     - 1,795
     - 10
     - 374.1 ps
     - 70.3 ps
   * - 2.0's placement without spares
     - libraries' 320 ps
     - 1,635
     - 9
     - not read
     - not read
   * - 1.0's placement (run 024)
     - 75 ps
     - 1,762
     - 12
     - 393.8 ps (the builder's own figure)
     - not read
   * - 1.0's placement (run 024)
     - none (1.0's SDC)
     - 1,101
     - 7
     - 320.1 ps (the builder's own figure)
     - 99.9 ps after routing

The spares do not change the tree. The limit costs about 34 ps of
insertion delay on 2.0's placement. 2.0's tree also has about 540 more
buffers than 1.0's even without the limit, and its leaves drive fewer
sinks (mostly 8 to 16 against 16 to 47), which we have not explained: the
register placement is alike (mean and spread within 1 um), as are the
technology set-up and the clock scripts.

030c built the tree to the libraries' limit and mended the nets over the
aim afterwards: the next size of driver, and where the driver was a
``BUFx16f`` already, a copy of it taking half the loads. The copies doubled
the load on the clock gates above them, and the estimate read 66.3 ps of
skew and 153.9 ps of slew at a copy's input. It was dropped. 030d and 030e
let the tree builder build to the limit and then make the driver of every
tree net over 60 ps on placement wires one size larger (two nets in 030e),
which leaves 15 ps of the limit for routing.

One more trial let the register tree use the trunk's ``BUFx16f`` beside
``BUFx12`` and ``BUFx8``, so that a stage drives more load within the limit:
1,609 buffers, the latest register at 362.6 ps on placement wires against
367.5 ps for 030e's tree at the same stage, and 66.4 ps of worst slew. Five
picoseconds did not justify another layout and sign-off run, so the tree
keeps 1.0's cells.

Figures of 030e
---------------

030e is the layout of record. Its final DEF begins ``ec70a6acb980...``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 024)
     - 2.0 (run 030e)
   * - Setup, hold at the ECO stage (flow's extraction)
     - +15.6 ps, +2.1 ps
     - +15.0 ps, +2.0 ps
   * - Placed cells
     - 94,174
     - 97,854 (1,088 spares and 4 revision spares included)
   * - SLVT share
     - 10.6%
     - 13.5%
   * - Router violations, signal wire
     - 0
     - 0, 1,353,224 um
   * - Feed clock skew, SS
     - 34.3 ps
     - 28.1 ps
   * - Latest register, SS
     - 335.4 ps
     - 367.3 ps
   * - Worst clock slew, SS / TT / FF
     - 99.9 / not read / 83.8 ps
     - 66.5 / 59.1 / 56.6 ps
   * - Worst clock slew at registers and macros, TT
     - not read
     - 42.3 ps (sign-off allows 60)
   * - Wire capacitance, nets over 20 um within 15%
     - 69.4%
     - 62.4% (flow's extraction)

The spare groups, the ties, the reach (34.3 um), the revision ties beside
group 19 and the clock pin (66.780 um, 0.023 um from the centroid) pass the
floorplan check on the final DEF. The wire figure fell by 7 points: the
per-layer table was fitted to 1.0's routing, and it reads 2.0's nets 5% low
at the median (0.948). The stage-slack correlation now fails, because the
synthesis note gives 2.0's netlist its whole-design timing with ideal clocks
(a miss of 36 ps) and no slack with clock trees, where it gave 1.0's both.
The other stages lie within 20.3 ps of the extracted result.

What failed or was not run
--------------------------

030a tied only the spare cells' signal pins, so the clock pins of the spare
flops and gates floated; the floorplan check's ``spares_ties`` caught it
and the spare stage ties clock pins too. The first tie count (four a group)
was short by three inputs. No metal-only change was rehearsed on the
spares or on the revision ties.
