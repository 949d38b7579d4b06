006: first routed layout and GDS
================================

This is the first run through every stage, ``make`` from the placement of run
004 (EXTRACTORS = 6) to ``build/final/mazurka_ofd.gds``, with the fixes of run
005 in the tree and hold repair. The figures come from the RTL of commit
98975e5.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Note
   * - 6_cts
     - +5.6
     - 0
     - -0.0
     - 95,001
     - 2,152 HB cells, 1,555 tree buffers
   * - 7_grt
     - +26.7
     - 0
     - +0.4
     - 95,063
     - no overflow
   * - 8_route, extracted
     - +22.1
     - 0
     - -4.3
     - 95,063
     - 122 router violations
   * - 9_eco, extracted
     - +13.0
     - 0
     - +0.1
     - 95,076
     - 13 HB cells, 125 router violations

Timing is at the slow and fast corners together in functional mode, with the
scan enable free during hold repair. Global routing kept a quarter of each
layer back and ended with 168 gcell edges over that reduced capacity by 170
tracks, all within the full capacity, so nothing overflowed. ASAP7's LEF has
no antenna rules, and the check found nothing. The final layout has 262,286
filler cells, 15,346 um2 of cell area and 54.2% utilization.

Router violations
-----------------

Every one of the 122 markers lies at the west pin edge of lane 1's ring
(``g_lane[1].u_framer.u_ring.u_regfile``, x = 90.24 um, y = 10.7 to 40.6 um),
on M4, between the signal wires into its pins and the ring's own M4 supply
pins::

    violation type: Lef58EolKeepOut
        srcs: net:g_lane\[1\].u_framer._0453_ net:VDD
        bbox = (90.2360, 10.7520) - (90.2650, 10.7520) on Layer M4

The other three rings route clean. The rings stand 58.368 um apart, a whole
number of M5 pitches but not of the 36 nm M3 pitch, so each ring sits at
another phase of the M3 tracks (lane 0 and lane 3 at 32 nm, lane 2 at 20 nm,
lane 1 at 8 nm). We take the phase of lane 1 to be the cause, and the fix
belongs in the floorplan: snap the ring x positions to the M3 pitch at the
phase of lanes 0 and 3. This was not tried yet.

Clock tree
----------

The clock report fails both targets. On the final layout, extracted:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (placement estimate)
     - Final layout (extracted)
     - Target
   * - feed_clk skew over registers and macros
     - 123.2 ps
     - 81.1 ps
     - 30 ps
   * - feed_clk insertion delay
     - 511.2 ps
     - 402.2 ps
     - 300 ps
   * - worst slew in the clock network
     - 467.6 ps
     - 279.5 ps
     - no limit in the SDC

The registers alone are within 22 ps in the tree builder's figures, so the
skew comes from the macro branches. Most tables are clocked within 10 ps of
the registers around them, but three branches are not. The ones for tables 7
and 9 start from a tree net outside the 80 um reach, because no ungated tree
buffer stands near them, and the long wire to the branch buffer gives the
worst clock slew (``macro_clock_buffer_6/A``, table 7). Table 8 comes out
early. The insertion delay is long mainly because of the trunk: about 180 ps
pass from the west pin to the root at the sink centre (x = 181.5 um), and the
gated branches add a clock gate and two tree levels below that.

Sign-off, partial
-----------------

``signoff run --only slack,electrical,clocks,routing,placement`` on the final
DEF gave:

- placement: passed.
- slack: setup met in every mode and corner. Hold at FF missed by 1.8 ps on 18
  of 35,576 endpoints, all of them scan SI pins, for example
  ``u_merger.g_port[0].stored_data[46]$_SDFF_PP0_/QN`` to
  ``g_lane[3].u_price_scale.msg_has_ask$_DFF_P_/SI``.
- electrical: 122 pins over the 320 ps slew limit at SS (worst
  ``rebuffer622/A`` at 389 ps), which the flow's own extraction did not show,
  and 88 AHB-Lite ports that reach logic without an input buffer.
- clocks: every item passed (a built tree, clock-pin slew, registers on port
  paths near the mean arrival). The check fails only on the pending row for
  clocks, under which nothing fails any more.
- routing: 102 rule markers on M4 (end-of-line and spacing) and 34 shorts from
  signal wires to VDD or VSS, all at lane 1's ring pins, as above. No opens.

Its figures were +25.5 ps of setup slack, -1.8 ps of hold slack and
1,061,500 um of signal wire.

Next
----

- Snap the ring positions to the M3 pitch in the floorplan.
- Never take a macro tap outside reach. Where none is near, put a repeater on
  the way, so that the branch keeps a sharp edge.
- Repair slew with a margin of about 20% after routing, since sign-off's
  extraction reads slower edges than the flow's.
- Put buffers on the ports before placement.
- Leave a hold margin of about 2 ps on the SI paths in the ECO stage.

Not checked
-----------

DRC, LVS, IR drop, power and the equivalence of the final netlist were not run
on this layout. The clock report was seen to fail with a skew target of 1 ps
(``SKEW_TARGET_PS=1``) and to pass with both targets at 1,000 ps, on the
layout after the tree.
