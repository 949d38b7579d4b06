001: first full-size synthesis and placement
=============================================

This is the first run of the whole RTL, as ``design.json`` names it, through
``make place``. It gives the first synthesis count, the growth to placement and
the placed timing. Nothing in the flow was changed for it.

Synthesis count
---------------

Synthesis keeps every register by name, so the counts include the 5% or so that
register merging would otherwise save. Each unit's count comes from the cell
names of the flat netlist (``build/synth/cells_by_unit.txt``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells per copy
     - Plan per copy
     - Cells
   * - framer (``g_lane[*].u_framer``)
     - 4
     - 2,599
     - 1,500
     - 10,397
   * - extractor (``g_lane[*].u_extractor``), EXTRACTORS = 6
     - 4
     - 5,247
     - 2,200
     - 20,989
   * - price scaler (``g_lane[*].u_price_scale``)
     - 4
     - 2,497
     - 1,200
     - 9,990
   * - crossbar (``u_xbar``)
     - 1
     - 5,325
     - 3,000
     - 5,325
   * - update unit (``g_bank[*].u_update``)
     - 16
     - 870
     - 650
     - 13,934
   * - merger (``u_merger``)
     - 1
     - 10,059
     - 5,000
     - 10,059
   * - configuration (``u_config``, ``u_ahb``, ``u_bridge``)
     - 1
     - 7,710
     - 9,500
     - 7,710
   * - top level and reset synchronizers
     - 1
     - 6,439
     - 0
     - 6,439
   * - total
     -
     -
     - 47,500
     - 84,843

There are 21,046 registers, of which the merger holds 5,406, the crossbar 3,896
and the configuration 3,090. The top-level cells are those that synthesis did
not give back to a unit after optimizing across the unit borders. Synthesis
estimated the feed clock missed by 52 ps with ideal clocks, on the lane input
path ``lane0_end`` to ``g_lane[0].u_framer`` (``g_end[0].position``).

Placement
---------

The floorplan came out at 445.068 by 297.000 um (1,100 rows) for 52.0%
utilization, with table channels of 14.958 um (15.082 um for the last one), so
the tap command covered the channels by itself and no channel tap was added.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Detailed placement
   * - worst setup slack
     - -161.1 ps
     - +70.8 ps
   * - total negative slack
     - -6,025 ps
     - 0
   * - placed cells
     - 93,628
     - 93,656
   * - logic, hold buffers, repeaters, tree
     - 83,974, 0, 9,654, 0
     - 83,663, 12, 9,981, 0
   * - SLVT share
     - 7.4%
     - 16.1%
   * - utilization
     - 53.9%
     - 54.0%

At global placement the worst paths ran from the tables' read data through
chains of small inverters that the timing-driven placer had left on long nets,
for example::

    g_bank[8].u_update.u_table.u_ram/rd_out[7] (fakeram7_2048x39)    239.8
    rebuffer8129/Y (INVx1_ASAP7_75t_L)                                694.8
    u_xbar.twin_rdata[7]$_SDFF_PP0_/D                                1052.5
    slack (VIOLATED)                                                  -161.1

Electrical repair and setup repair at the placement margin (47 ps) cleared all
of them. After detailed placement the worst path is the scale lookup into the
first multiplier stage, at 70.8 ps of slack::

    Startpoint: g_lane[2].u_extractor.fld_code[0]$_DFF_P_
    Endpoint: g_lane[2].u_price_scale.bid_low[30]$_DFF_P_
                              70.8   slack (MET)

The request path (crossbar request, pair arbiter, table input) has 83.3 ps of
slack, with the data at the table's ``ce_in`` 781.7 ps after the clock::

    Startpoint: u_xbar.g_lane[0].read_select[8]$_SDFFE_PP0P_
    Endpoint: g_bank[1].u_update.u_table.u_ram
                              83.3   slack (MET)

The SLVT cap of 28% never bound.

Outcome
-------

Timing at placement is well inside the 5% of the period that we allow before the
tree, so the flow stays as it is. The cell count does not. The RTL comes to
about 1.8 times the plan's 47,500 cells, and placement already stands at 93,656
before the tree and hold repair, which the plan expects to add about 7,000 more.
That reaches the locked ceiling of 100,000 cells. The extractor, the merger and
the price scaler are each about twice their estimate, so they are where the
count must come down, and the choice of EXTRACTORS must be made on these
figures.

Note also that the global placer gathers most cells in the middle of the band
below the table row and leaves the table channels nearly empty, against the
plan, which puts each bank's two update units in its channel. The timing does
not suffer from it at this stage.

Not checked
-----------

The clock tree, hold at the fast corner, routing, DRC and extraction were not
run, and the shift mode was not timed by the flow. The sign-off command's early
run held both modes' constraints to the limits on the stitched layout.
